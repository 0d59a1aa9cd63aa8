// ---------------------------------------------------------------------------
// probe.sv : per-cycle packer trace around the testbench
// ---------------------------------------------------------------------------
// One line per core_clk edge, columns separated by spaces:
//   0  cycle
//   1  s_axis_tvalid, s_axis_tready, s_axis_tlast (three digits)
//   2  m_axis_tvalid, m_axis_tready, m_axis_tlast (three digits)
//   3  padding bytes in the egress beat
//   4  packer decision taken, kind (two digits; kind 0 padding, 1 whole,
//      2 whole with label reuse, 3 start, 4 middle, 5 end)
//   5  space left in the field (F) at the decision
//   6  a descriptor is waiting at the decision
//   7  padding hold count
//   8  descriptor loaded by the encapsulator
//   9  data-field request accepted
//  10  the field carries a packet
//  11  assembler busy
//  12  bytes left for the assembler
//  13  chunk built, PDU word queue valid, rest word queue valid, decision
//      pending (four digits)
`timescale 1ns/1ps

module spec_probe;

  rohc_gse_tb bench ();

  int     trace;
  string  trace_name;
  longint cycle;
  int     pad_bytes;

  initial begin
    cycle = 0;
    trace = 0;
    if ($value$plusargs("trace=%s", trace_name))
      trace = $fopen(trace_name, "w");
  end

  always @(posedge bench.core_clk) begin
    cycle++;
    pad_bytes = $countones(bench.dut.u_frame_packer.out_pad & bench.m_axis_tkeep);
    if (trace != 0)
      $fwrite(trace, "%0d %0d%0d%0d %0d%0d%0d %0d %0d%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d%0d%0d%0d\n",
              cycle,
              bench.s_axis_tvalid, bench.s_axis_tready, bench.s_axis_tlast,
              bench.m_axis_tvalid, bench.m_axis_tready, bench.m_axis_tlast,
              pad_bytes,
              bench.dut.u_frame_packer.decide_commit, bench.dut.u_frame_packer.choice_kind,
              bench.dut.u_frame_packer.field_left,
              bench.dut.u_frame_packer.settled_head_valid,
              bench.dut.u_frame_packer.hold_count,
              bench.dut.u_gse_encapsulator.head_load,
              bench.dut.u_frame_packer.field_accept,
              bench.dut.u_frame_packer.field_used,
              bench.dut.u_frame_packer.job_active,
              bench.dut.u_frame_packer.job_left,
              bench.dut.u_frame_packer.chunk_fire,
              bench.dut.u_frame_packer.channel_valid,
              bench.dut.u_frame_packer.resumed_valid,
              bench.dut.u_frame_packer.pending_valid);
  end

endmodule
