// ============================================================================
// segment_checks.sv  Partition latency segments, bound into the partition
// ============================================================================

// The partition's fixed segments of the crossbar path, bound into rp3a_link
// between its ports and the inner events of its units, so a stage added
// anywhere between the two is seen. The checkers sample on the partition's
// core_clk, so their cycles are core cycles whatever the link clock gate does.

// ============================================================================
// Deframer output register to egress_valid at the port, one cycle
// ============================================================================
module egress_segment_check (
  input logic clk,
  input logic rst_n,
  input logic restart,
  input logic message_sent,
  input logic port_valid
);
  assert property (@(posedge clk) disable iff (!rst_n)
                   $past(message_sent) && !$past(restart) && !restart |-> port_valid)
  else $error("partition egress_valid not high one cycle after the deframer output register");

  assert property (@(posedge clk) disable iff (!rst_n)
                   port_valid |-> $past(message_sent))
  else $error("partition egress_valid high without a deframer message one cycle before");
endmodule

// ============================================================================
// ingress_valid at the port (edge 5) to the queue write (edge 7): the write
// strobe is high in the cycle after ingress_valid
// ============================================================================
module queue_segment_check (
  input logic clk,
  input logic rst_n,
  input logic restart,
  input logic port_valid,
  input logic written,
  input logic dropped
);
  assert property (@(posedge clk) disable iff (!rst_n)
                   $past(port_valid) && !$past(restart) && !restart |-> written || dropped)
  else $error("no queue write or link-limit drop in the cycle after ingress_valid at the partition port");

  assert property (@(posedge clk) disable iff (!rst_n)
                   written || dropped |-> $past(port_valid))
  else $error("queue write without ingress_valid at the partition port in the cycle before");
endmodule

bind rp3a_link egress_segment_check u_egress_segment (
  .clk          (core_clk),
  .rst_n        (core_rst_n),
  .restart      (u_deframer.restart),
  .message_sent (u_deframer.message_valid & u_deframer.route_hit & u_deframer.deliver),
  .port_valid   (egress_valid)
);

bind rp3a_link queue_segment_check u_queue_segment (
  .clk        (core_clk),
  .rst_n      (core_rst_n),
  .restart    (u_queues.restart),
  .port_valid (ingress_valid),
  .written    (u_queues.write_en),
  .dropped    (u_queues.drop)
);
