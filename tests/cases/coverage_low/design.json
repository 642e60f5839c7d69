{
  "top": "celadon_mbo",
  "files": [
    "rtl/mbo_tap.sv",
    "rtl/top_bist_control.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "bench": {
    "top": "celadon_mbo_tb",
    "files": [
      "tb/mbo_ref.sv",
      "tb/celadon_mbo_tb.sv"
    ],
    "plusargs": [
      "+test=random +seed=1"
    ]
  }
}
