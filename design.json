{
  "top": "molfetta_tdi",
  "files": [
    "rtl/tdi_sync.sv",
    "rtl/tdi_reset_sync.sv",
    "rtl/tdi_clock_gate.sv",
    "rtl/tdi_apb.sv",
    "rtl/tdi_regs.sv",
    "rtl/tdi_schedule.sv",
    "rtl/tdi_demapper.sv",
    "rtl/tdi_compressor.sv",
    "rtl/tdi_writer.sv",
    "rtl/tdi_row_table.sv",
    "rtl/tdi_reader.sv",
    "rtl/tdi_bank.sv",
    "rtl/tdi_read_mux.sv",
    "rtl/tdi_decompressor.sv",
    "rtl/tdi_async_fifo.sv",
    "rtl/molfetta_tdi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cell_clk",
      "period_ns": 12.152,
      "target_ns": 12.152
    },
    {
      "port": "fec_clk",
      "period_ns": 10.416,
      "target_ns": 10.416
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "cell_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fec_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "molfetta_tdi_tb",
    "files": [
      "tb/molfetta_tdi_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=block +seed=2",
      "+test=conv +seed=3",
      "+test=capacity +seed=4",
      "+test=schedule +seed=5",
      "+test=reset_cell +seed=6",
      "+test=reset_fec +seed=7",
      "+test=reset_apb +seed=8",
      "+test=reset_sweep +seed=9",
      "+test=branch +seed=10",
      "+test=shared +seed=11",
      "+test=cancel +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tdi_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}