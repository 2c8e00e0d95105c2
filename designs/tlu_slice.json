{
  "top": "tlu_slice",
  "files": [
    "rtl/common/tlu_clock_gate.sv",
    "rtl/common/tlu_sram.sv",
    "rtl/slice/tlu_slice.sv",
    "rtl/slice/tlu_slice_aligner.sv",
    "rtl/slice/tlu_slice_fifo.sv",
    "rtl/slice/tlu_slice_memory.sv",
    "rtl/slice/tlu_slice_shifter.sv",
    "rtl/slice/tlu_slice_unpack.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tlu_tb",
    "files": [
      "rtl/common/tlu_reset_sync.sv",
      "rtl/common/tlu_sync.sv",
      "rtl/fetch/tlu_fetch.sv",
      "rtl/fetch/tlu_fetch_chooser.sv",
      "rtl/fetch/tlu_fetch_descriptors.sv",
      "rtl/fetch/tlu_fetch_line_buffer.sv",
      "rtl/fetch/tlu_fetch_release.sv",
      "rtl/fetch/tlu_fetch_request.sv",
      "rtl/fetch/tlu_fetch_setup.sv",
      "rtl/fetch/tlu_fetch_tracker.sv",
      "rtl/fetch/tlu_fetch_walker.sv",
      "rtl/top/tlu_core_registers.sv",
      "rtl/top/tlu_descriptor_port.sv",
      "rtl/top/tlu_distribution.sv",
      "rtl/top/tlu_flush_port.sv",
      "rtl/top/tlu_half_scoreboard.sv",
      "rtl/top/tlu_read_data_port.sv",
      "rtl/top/tlu_read_request_port.sv",
      "rtl/top/tlu_register_port.sv",
      "rtl/top/tlu_top.sv",
      "rtl/sram/fakeregfile_64x64.v",
      "tb/tlu_tb_pkg.sv",
      "tb/tlu_tb_axi_memory.sv",
      "tb/tlu_tb_flush_unit.sv",
      "tb/tlu_tb_monitor.sv",
      "tb/tlu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=ratio2to1",
      "+test=drain",
      "+test=readbound",
      "+test=unequal",
      "+test=widths8",
      "+test=targets",
      "+test=malformed",
      "+test=axierr",
      "+test=reset_core",
      "+test=registers",
      "+test=flush_rules"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tlu_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tlu_slice/config.mk",
    "sdc": [
      "constraints/tlu_slice.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
