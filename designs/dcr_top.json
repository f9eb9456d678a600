{
  "top": "dcr_top",
  "files": [
    "rtl/dcr_pkg.sv",
    "rtl/dcr_way_ram.sv",
    "rtl/dcr_in_queue.sv",
    "rtl/dcr_scanner.sv",
    "rtl/dcr_bucket_read.sv",
    "rtl/dcr_checker.sv",
    "rtl/dcr_writeback.sv",
    "rtl/dcr_alert_queue.sv",
    "rtl/dcr_slice.sv",
    "rtl/dcr_pipe.sv",
    "rtl/dcr_reset_sync.sv",
    "rtl/dcr_seq_ram.sv",
    "rtl/dcr_alert_ram.sv",
    "rtl/dcr_hash.sv",
    "rtl/dcr_key_restore.sv",
    "rtl/dcr_ingress.sv",
    "rtl/dcr_steer.sv",
    "rtl/dcr_alert_station.sv",
    "rtl/dcr_alert_merge.sv",
    "rtl/dcr_regs.sv",
    "rtl/dcr_time.sv",
    "rtl/dcr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "axi_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dcr_top_tb",
    "files": [
      "rtl/dcr_pkg.sv",
      "rtl/dcr_way_ram.sv",
      "rtl/dcr_in_queue.sv",
      "rtl/dcr_scanner.sv",
      "rtl/dcr_bucket_read.sv",
      "rtl/dcr_checker.sv",
      "rtl/dcr_writeback.sv",
      "rtl/dcr_alert_queue.sv",
      "rtl/dcr_slice.sv",
      "rtl/dcr_pipe.sv",
      "rtl/dcr_reset_sync.sv",
      "rtl/dcr_seq_ram.sv",
      "rtl/dcr_alert_ram.sv",
      "rtl/dcr_hash.sv",
      "rtl/dcr_key_restore.sv",
      "rtl/dcr_ingress.sv",
      "rtl/dcr_steer.sv",
      "rtl/dcr_alert_station.sv",
      "rtl/dcr_alert_merge.sv",
      "rtl/dcr_regs.sv",
      "rtl/dcr_time.sv",
      "rtl/dcr_top.sv",
      "tb/dcr_top_tb.sv"
    ],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=lifecycle +seed=3",
      "+test=lifecycle +seed=13",
      "+test=bucket +seed=4",
      "+test=bucket +seed=14",
      "+test=aging +seed=5",
      "+test=sequence +seed=6",
      "+test=axi +seed=7",
      "+test=reset +seed=8",
      "+test=backpressure +seed=9",
      "+test=hot_slice +seed=3"
    ],
    "seconds": 40
  },
  "spec": "doc/interface.rst",
  "model": "model/dcr_model.py",
  "macros": [
    "dcr_slice",
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dcr_top/config.mk",
    "sdc": [
      "flow/dcr_top/dcr_top.sdc"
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
