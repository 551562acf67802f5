# Power grid of the level

source [file join [file dirname [info script]] common.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {[llength $blocks] == 0} {
  # Followpin rails, M5 straps across the rows, M6 straps that carry the supply pins
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 -offset 1.0
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # SRAM supply pins run along M4 and meet the M5 straps
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams -halo [list $halo_x $halo_y $halo_x $halo_y]
  add_pdn_connect -grid sram -layers {M4 M5}
} else {
  # Followpin rails, M5 and M6 straps in the top's own rows, as in the partitions
  define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

  # M7 pairs over the whole block, one every half feed pitch, VDD first. The offset places the
  # first VDD strap's centre 4.32 um into each pitch, so that every partition edge (the beams at
  # 6.48 and 197.64 um, the adaptation partition at 57.24 and 196.02 um) clears the nearest
  # strap by 0.81 um or more.
  set m7_width $feed_strap_width
  set m7_spacing 0.536
  set m7_pitch [expr {$feed_pitch_m7 / 2}]
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
    -offset 4.32 -starts_with POWER

  # M8 and M9 mesh; the chip's grid feeds the M9 straps
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$feed_pitch_m7 - 1.6}] \
    -pitch [expr {2 * $feed_pitch_m7}] -offset 2.0

  # The deck wants wider via spacing above M6 than pdngen gives by default
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Partitions: the M7 straps land on their M6 supply pins at every crossing. The top's M5 and
  # M6 straps stop a row keep-out short of them, so that the wires to the partitions' pins
  # do not meet a strap's end at the edge.
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $blocks \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams -halo [list $halo_x $halo_y $halo_x $halo_y]
  add_pdn_connect -grid sram -layers {M4 M5}
}

pdngen
check_supplies
write_stage
