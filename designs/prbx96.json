{
  "top": "prbx96",
  "files": [
    "rtl/prbx_pkg.sv",
    "rtl/prbx.sv",
    "rtl/prbx_cdc_fifo.sv",
    "rtl/prbx_clock_mux.sv",
    "rtl/prbx_crossing_reset.sv",
    "rtl/prbx_east_out.sv",
    "rtl/prbx_expander.sv",
    "rtl/prbx_gather.sv",
    "rtl/prbx_icg.sv",
    "rtl/prbx_occ.sv",
    "rtl/prbx_parser.sv",
    "rtl/prbx_parser_realigner.sv",
    "rtl/prbx_parser_section.sv",
    "rtl/prbx_ram_256x256.sv",
    "rtl/prbx_reader.sv",
    "rtl/prbx_regfile_128x64.sv",
    "rtl/prbx_regs.sv",
    "rtl/prbx_reset_sync.sv",
    "rtl/prbx_response.sv",
    "rtl/prbx_section_table.sv",
    "rtl/prbx_strobe_sync.sv",
    "rtl/prbx_sync.sv",
    "rtl/prbx_weight_loader.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "bf_clk",
      "period_ns": 2.034505,
      "target_ns": 2.034505
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "bf_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prbx_tb",
    "files": [
      "tests/prbx96/prbx_shell.sv",
      "tb/prbx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=errors",
      "+test=review",
      "+test=backpressure",
      "+test=table",
      "+test=reset_core",
      "+test=reset_bf",
      "+test=reset_random",
      "+test=reset_sweeps",
      "+test=capture",
      "+test=strobe_window"
    ],
    "instance": "dut.u_prbx96"
  },
  "spec": "doc/plan.rst",
  "model": "model/prbx_model.py",
  "macros": [
    {
      "name": "fakeram7_256x256",
      "model": "models/fakeram7_256x256.v"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "models/fakeregfile_128x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/platform.tcl",
    "sdc": [
      "constraints/prbx_func.sdc",
      "constraints/prbx_shift.sdc",
      "constraints/prbx_capture.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "PRBX96"
  ]
}
