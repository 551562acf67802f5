// One probe in each SRAM wrapper, and the end of initialization from the top
bind fde_sram_64x28 sram_duty #(.MACRO("fakeram7_64x28")) u_sram_duty (.clk(clk), .enable(enable));
bind fde_sram_128x64 sram_duty #(.MACRO("fakeram7_128x64")) u_sram_duty (.clk(clk), .enable(enable));
bind fde_sram_256x34 sram_duty #(.MACRO("fakeram7_256x34")) u_sram_duty (.clk(clk), .enable(enable));
bind fde_sram_256x128 sram_duty #(.MACRO("fakeram_256x128")) u_sram_duty (.clk(clk), .enable(enable));
bind fde_sram_256x64 sram_duty #(.MACRO("fakeram_256x64")) u_sram_duty (.clk(clk), .enable(enable));
bind fde_top sram_duty_init u_sram_duty_init (.clk(clk), .run(frame_run));
