{
  "top": "ibc_window",
  "files": [
    "rtl/ibc_pkg.sv",
    "rtl/ibc_sram_256x64.sv",
    "rtl/ibc_write_buffer.sv",
    "rtl/ibc_read_path.sv",
    "rtl/ibc_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "suni_ibc_tb",
    "files": [
      "rtl/ibc_ahb_slave.sv",
      "rtl/ibc_axi_master.sv",
      "rtl/ibc_bridge.sv",
      "rtl/ibc_clamp.sv",
      "rtl/ibc_clock_gate.sv",
      "rtl/ibc_control.sv",
      "rtl/ibc_crossbar.sv",
      "rtl/ibc_engine_port.sv",
      "rtl/ibc_outbound.sv",
      "rtl/ibc_packer.sv",
      "rtl/ibc_position_carry.sv",
      "rtl/ibc_progress.sv",
      "rtl/ibc_read_port.sv",
      "rtl/ibc_regs.sv",
      "rtl/ibc_reset_sync.sv",
      "rtl/ibc_sram_256x128.sv",
      "rtl/ibc_sync.sv",
      "rtl/ibc_write_port.sv",
      "rtl/suni_ibc.sv",
      "tb/ibc_tb_pkg.sv",
      "tb/suni_ibc_tb_axi.sv",
      "tb/suni_ibc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=frame1080",
      "+test=narrow",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=backpressure,saturate",
      "+test=registers",
      "+test=power,disable",
      "+test=resets",
      "+test=reset_response",
      "+test=power_change +seed=1"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_window0"
  },
  "spec": "doc/specification.rst",
  "model": "model/ibc_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "tests/models/fakeram_256x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ibc_window/config.mk",
    "sdc": [
      "constraints/ibc_window.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
