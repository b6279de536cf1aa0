module power_gates_open;

  timeunit 1ns;
  timeprecision 1ps;

  activity_top harness ();

  // test_mode opens the macro gates, and the root, branch and stage gates, whose test enable is scan_en
  // alone, are held open by their enables, as a gating fault would
  initial begin
    force harness.bench.dut.test_mode = 1'b1;
    force harness.bench.dut.\u_root_gate.u_icg .ENA = 1'b1;
    force harness.bench.dut.\u_bch_unit_gate.u_icg .ENA = 1'b1;
    force harness.bench.dut.\u_queue_gate.u_icg .ENA = 1'b1;
    force harness.bench.dut.\g_tile[0].u_tile_gate.u_icg .ENA = 1'b1;
    force harness.bench.dut.\g_tile[1].u_tile_gate.u_icg .ENA = 1'b1;
    force harness.bench.dut.\g_tile[2].u_tile_gate.u_icg .ENA = 1'b1;
    force harness.bench.dut.\g_tile[3].u_tile_gate.u_icg .ENA = 1'b1;
    force harness.bench.dut.\u_tag_lookup.u_pipeline_gate.u_icg .ENA = 1'b1;
    force harness.bench.dut.\u_tag_lookup.u_state_gate.u_icg .ENA = 1'b1;
    force harness.bench.dut.\u_issue_control.u_stage_gate.u_icg .ENA = 1'b1;
    force harness.bench.dut.\u_sector_check.u_stage_gate.u_icg .ENA = 1'b1;
    force harness.bench.dut.\u_rmw_merge.u_stage_gate.u_icg .ENA = 1'b1;
    force harness.bench.dut.\u_mbist.u_stage_gate.u_icg .ENA = 1'b1;
  end

endmodule
