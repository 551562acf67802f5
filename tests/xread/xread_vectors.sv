// Vector load of the testbench repeated at the end of time zero
module xread_vectors;

  // The testbench loads its vectors at time zero, in the same time step as the
  // initial blocks of its source, sink and transmit-chain models, which clear
  // the tables that the load fills. Verilator happens to run those blocks
  // first. The four-state simulator runs them last, which leaves every
  // scenario without stimulus and expected outputs, so we load the same
  // vectors again once every time-zero block has run.
  initial begin
    string name;
    #0;
    if (fde_tb.have_vectors) begin
      name = fde_tb.vector_dir;
      for (int k = name.len() - 1; k >= 0; k--) begin
        if (name[k] == "/") begin
          name = name.substr(k + 1, name.len() - 1);
          break;
        end
      end
      fde_tb.load_vectors(name);
    end
  end

endmodule

bind fde_tb xread_vectors u_xread_vectors ();
