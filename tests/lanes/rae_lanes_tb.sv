module rae_lanes_tb;

  rae_tb bench ();

  // The slices come from a copy of their RTL with LANES = 1, and a build that used the file in rtl/ would run
  // every test at two lanes and pass, so the run fails instead.
  initial begin
    if (bench.dut.u_slice0.LANES != 1 || bench.dut.u_slice1.LANES != 1 || bench.dut.u_slice2.LANES != 1
        || bench.dut.u_slice3.LANES != 1) begin
      rae_bench_pkg::fail($sformatf("slices built with %0d, %0d, %0d and %0d lanes, expected 1 in each",
                                    bench.dut.u_slice0.LANES, bench.dut.u_slice1.LANES, bench.dut.u_slice2.LANES,
                                    bench.dut.u_slice3.LANES));
    end
  end

endmodule
