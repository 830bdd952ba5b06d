{
  "top": "rpe",
  "files": [
    "build/eco1/src/rtl/rpe_pkg.sv",
    "build/eco1/src/rtl/rpe_clkgen.sv",
    "build/eco1/src/rtl/rpe_clkmux.sv",
    "build/eco1/src/rtl/rpe_counter.sv",
    "build/eco1/src/rtl/rpe_crc.sv",
    "build/eco1/src/rtl/rpe_dataq.sv",
    "build/eco1/src/rtl/rpe_fabdisp.sv",
    "build/eco1/src/rtl/rpe_hdrq.sv",
    "build/eco1/src/rtl/rpe_memdisp.sv",
    "build/eco1/src/rtl/rpe_packer.sv",
    "build/eco1/src/rtl/rpe_ram_128x64.sv",
    "build/eco1/src/rtl/rpe_ram_64x64.sv",
    "build/eco1/src/rtl/rpe_reg_port.sv",
    "build/eco1/src/rtl/rpe_regs.sv",
    "build/eco1/src/rtl/rpe_ring.sv",
    "build/eco1/src/rtl/rpe_rst_sync.sv",
    "build/eco1/src/rtl/rpe_scanner.sv",
    "build/eco1/src/rtl/rpe_seqchk.sv",
    "build/eco1/src/rtl/rpe_stage.sv",
    "build/eco1/src/rtl/rpe_sync.sv",
    "build/eco1/src/rtl/rpe_token_count.sv",
    "build/eco1/src/rtl/rpe_tokens.sv",
    "build/eco1/src/rtl/rpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_lnk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_lnk_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mem_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rpe_tb",
    "files": [
      "build/eco1/src/models/fakeregfile_128x64.v",
      "build/eco1/src/models/fakeregfile_64x64.v",
      "build/eco1/src/tb/rpe_ref_pkg.sv",
      "build/eco1/src/tb/rpe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=acklat",
      "+test=bursts",
      "+test=errors,crc_count +seed=2",
      "+test=wrap +seed=3",
      "+test=stalls +seed=4",
      "+test=rst_lnk +seed=5",
      "+test=rst_mem +seed=6",
      "+test=rst_fab +seed=7",
      "+test=rst_ring +seed=8",
      "+test=sync +seed=9",
      "+test=ring +seed=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/src/tb/rpe_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rpe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
