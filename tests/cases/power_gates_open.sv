module power_gates_open;

  timeunit 1ns;
  timeprecision 1ps;

  activity_top harness ();

  // test_mode opens the root, branch, leaf and macro gates, and the stage gates, whose test enable is
  // scan_en alone, are held open by their enables, as a gating fault would
  initial begin
    force harness.bench.dut.test_mode = 1'b1;
    force harness.bench.dut.\u_tag_lookup.u_pipeline_gate.u_icg .ENA = 1'b1;
    force harness.bench.dut.\u_tag_lookup.u_state_gate.u_icg .ENA = 1'b1;
    force harness.bench.dut.\u_issue_control.u_stage_gate.u_icg .ENA = 1'b1;
    force harness.bench.dut.\u_sector_check.u_stage_gate.u_icg .ENA = 1'b1;
    force harness.bench.dut.\u_rmw_merge.u_stage_gate.u_icg .ENA = 1'b1;
    force harness.bench.dut.\u_mbist.u_stage_gate.u_icg .ENA = 1'b1;
  end

endmodule
