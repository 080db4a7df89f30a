// Regional gates held open

// The latch input inside each gate cell is forced, not the GATE pin, because
// the pin shares its net with the enable register that GATES reads back.
module power_gates_open;
  initial begin
    force plf_tb.dut.\u_gates.u_gate0.u_cell .int_fwire_test = 1'b1;
    force plf_tb.dut.\u_gates.u_gate1.u_cell .int_fwire_test = 1'b1;
    force plf_tb.dut.\u_gates.u_gate2.u_cell .int_fwire_test = 1'b1;
    force plf_tb.dut.\u_gates.u_gate3.u_cell .int_fwire_test = 1'b1;
    force plf_tb.dut.\u_gates.u_gate4.u_cell .int_fwire_test = 1'b1;
    $display("power_gates_open: the five regional gates are held open");
  end
endmodule
