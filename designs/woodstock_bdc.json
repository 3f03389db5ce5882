{
  "top": "woodstock_bdc",
  "files": [
    "rtl/bdc_pkg.sv",
    "rtl/bdc_bank.sv",
    "rtl/bdc_bank_arbiter.sv",
    "rtl/bdc_base_file.sv",
    "rtl/bdc_channel.sv",
    "rtl/bdc_clock_gate.sv",
    "rtl/bdc_clock_mux.sv",
    "rtl/bdc_clock_tmux.sv",
    "rtl/bdc_cmd_fifo.sv",
    "rtl/bdc_cmd_reserve.sv",
    "rtl/bdc_command_path.sv",
    "rtl/bdc_counters.sv",
    "rtl/bdc_decode.sv",
    "rtl/bdc_decode_word.sv",
    "rtl/bdc_dfi_cmd_queue.sv",
    "rtl/bdc_dfi_read_path.sv",
    "rtl/bdc_dfi_write_data.sv",
    "rtl/bdc_dir_entry.sv",
    "rtl/bdc_directory.sv",
    "rtl/bdc_dispatcher.sv",
    "rtl/bdc_fill_parser.sv",
    "rtl/bdc_l2_port.sv",
    "rtl/bdc_lookup.sv",
    "rtl/bdc_reencode_lane.sv",
    "rtl/bdc_reencoder.sv",
    "rtl/bdc_regs.sv",
    "rtl/bdc_reset_sync.sv",
    "rtl/bdc_ret_fifo.sv",
    "rtl/bdc_split_engine.sv",
    "rtl/bdc_split_queue.sv",
    "rtl/bdc_sram.sv",
    "rtl/bdc_sync.sv",
    "rtl/bdc_sync_async_reset.sv",
    "rtl/bdc_top_reset.sv",
    "rtl/bdc_write_issue.sv",
    "rtl/woodstock_bdc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mclk_hi",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mclk_lo",
      "period_ns": 1.666,
      "target_ns": 1.666
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "f_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "m_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "woodstock_bdc_tb",
    "files": [
      "tb/bdc_tb_pkg.sv",
      "tb/bdc_tb_scheduler.sv",
      "tb/bdc_tb_l2_driver.sv",
      "tb/bdc_tb_scoreboard.sv",
      "tb/bdc_tb_cfg_host.sv",
      "tb/woodstock_bdc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=splits +seed=3",
      "+test=resets +seed=4",
      "+test=rate +seed=5",
      "+test=registers +seed=6",
      "+test=victims +seed=7",
      "+test=order +seed=8",
      "+test=scan +seed=9",
      "+test=port_resets +seed=10",
      "+test=lo_restart +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bdc_model.py",
  "macros": [
    "fakeram_256x64",
    "bdc_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": []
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
