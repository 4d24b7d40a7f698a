{
  "top": "context_partition",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/partition/above_register_file.sv",
    "rtl/partition/above_row_fill.sv",
    "rtl/partition/context_partition.sv",
    "rtl/partition/ctu_command.sv",
    "rtl/partition/left_register_file.sv",
    "rtl/partition/line_buffer_writer.sv",
    "rtl/partition/neighbor_availability.sv",
    "rtl/partition/query_pipeline.sv",
    "rtl/partition/record_packer.sv",
    "rtl/partition/record_unpacker.sv",
    "rtl/partition/write_back_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.27,
      "target_ns": 7.27
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "context_top_tb",
    "files": [
      "rtl/common/clock_delay.sv",
      "rtl/common/clock_mux.sv",
      "rtl/common/scan_lockup_latch.sv",
      "rtl/common/synchronizer.sv",
      "rtl/line_buffer/line_buffer.sv",
      "rtl/line_buffer/line_buffer_arbiter.sv",
      "rtl/line_buffer/line_buffer_bank.sv",
      "rtl/line_buffer/line_buffer_bypass_queue.sv",
      "rtl/line_buffer/line_buffer_response_queue.sv",
      "rtl/line_buffer/line_buffer_response_arbiter.sv",
      "rtl/line_buffer/line_buffer_round_robin.sv",
      "rtl/line_buffer/line_buffer_sram.sv",
      "rtl/line_buffer/line_buffer_strip_bist.sv",
      "rtl/line_buffer/line_buffer_write_queue.sv",
      "rtl/top/activity_counters.sv",
      "rtl/top/apb_registers.sv",
      "rtl/top/clock_control.sv",
      "rtl/top/context_top.sv",
      "rtl/top/event_receiver.sv",
      "rtl/top/event_sender.sv",
      "rtl/top/mbist_controller.sv",
      "rtl/top/reset_synchronizer.sv",
      "rtl/top/snapshot_receiver.sv",
      "rtl/top/snapshot_sender.sv",
      "rtl/top/tap_controller.sv",
      "tb/context_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_partition0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ordering",
      "+test=edges",
      "+test=three_queries",
      "+test=resets",
      "+test=apb",
      "+test=tap",
      "+test=mbist",
      "+test=shift"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/system.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/context_partition/config.mk",
    "sdc": [
      "constraints/context_partition/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}