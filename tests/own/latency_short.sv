// Bad input for the latency check: the output stage's deadline three cycles early

module latency_short;
    defparam ilf_tb.dut.u_back.LATENCY = 997;
endmodule
