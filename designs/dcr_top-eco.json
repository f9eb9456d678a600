{
  "top": "dcr_top",
  "files": [
    "build/eco/src/rtl/dcr_pkg.sv",
    "build/eco/src/rtl/dcr_way_ram.sv",
    "build/eco/src/rtl/dcr_in_queue.sv",
    "build/eco/src/rtl/dcr_scanner.sv",
    "build/eco/src/rtl/dcr_bucket_read.sv",
    "build/eco/src/rtl/dcr_checker.sv",
    "build/eco/src/rtl/dcr_writeback.sv",
    "build/eco/src/rtl/dcr_alert_queue.sv",
    "build/eco/src/rtl/dcr_slice.sv",
    "build/eco/src/rtl/dcr_pipe.sv",
    "build/eco/src/rtl/dcr_reset_sync.sv",
    "build/eco/src/rtl/dcr_seq_ram.sv",
    "build/eco/src/rtl/dcr_alert_ram.sv",
    "build/eco/src/rtl/dcr_hash.sv",
    "build/eco/src/rtl/dcr_key_restore.sv",
    "build/eco/src/rtl/dcr_ingress.sv",
    "build/eco/src/rtl/dcr_steer.sv",
    "build/eco/src/rtl/dcr_alert_station.sv",
    "build/eco/src/rtl/dcr_alert_merge.sv",
    "build/eco/src/rtl/dcr_regs.sv",
    "build/eco/src/rtl/dcr_time.sv",
    "build/eco/src/rtl/dcr_top.sv"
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
      "build/eco/src/rtl/dcr_pkg.sv",
      "build/eco/src/rtl/dcr_way_ram.sv",
      "build/eco/src/rtl/dcr_in_queue.sv",
      "build/eco/src/rtl/dcr_scanner.sv",
      "build/eco/src/rtl/dcr_bucket_read.sv",
      "build/eco/src/rtl/dcr_checker.sv",
      "build/eco/src/rtl/dcr_writeback.sv",
      "build/eco/src/rtl/dcr_alert_queue.sv",
      "build/eco/src/rtl/dcr_slice.sv",
      "build/eco/src/rtl/dcr_pipe.sv",
      "build/eco/src/rtl/dcr_reset_sync.sv",
      "build/eco/src/rtl/dcr_seq_ram.sv",
      "build/eco/src/rtl/dcr_alert_ram.sv",
      "build/eco/src/rtl/dcr_hash.sv",
      "build/eco/src/rtl/dcr_key_restore.sv",
      "build/eco/src/rtl/dcr_ingress.sv",
      "build/eco/src/rtl/dcr_steer.sv",
      "build/eco/src/rtl/dcr_alert_station.sv",
      "build/eco/src/rtl/dcr_alert_merge.sv",
      "build/eco/src/rtl/dcr_regs.sv",
      "build/eco/src/rtl/dcr_time.sv",
      "build/eco/src/rtl/dcr_top.sv",
      "build/eco/src/tb/dcr_top_tb.sv"
    ],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=lifecycle +seed=3",
      "+test=bucket +seed=4",
      "+test=aging +seed=5",
      "+test=sequence +seed=6",
      "+test=axi +seed=7",
      "+test=reset +seed=8",
      "+test=backpressure +seed=9",
      "+test=cod +seed=15",
      "+test=hot_slice +seed=3",
      "+test=hot_slice +seed=4"
    ],
    "seconds": 40
  },
  "spec": "build/eco/src/doc/interface.rst",
  "model": "build/eco/src/model/dcr_model.py",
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
