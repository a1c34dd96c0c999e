{
  "top": "pimc_top",
  "files": [
    "rtl/pimc_pkg.sv",
    "rtl/wrappers/clock_gate.sv",
    "rtl/wrappers/clock_mux.sv",
    "rtl/wrappers/sync_2ff.sv",
    "rtl/wrappers/reset_sync.sv",
    "rtl/wrappers/sram_64x64.sv",
    "rtl/branch/branch_ports.sv",
    "rtl/branch/basis_generator.sv",
    "rtl/branch/pim_fir.sv",
    "rtl/branch/canceller.sv",
    "rtl/branch/branch_registers.sv",
    "rtl/adaptation/mac_cell.sv",
    "rtl/adaptation/mac_array.sv",
    "rtl/adaptation/cg_engine.sv",
    "rtl/adaptation/adaptation.sv",
    "rtl/branch/pimc_branch.sv",
    "rtl/top/reset_control.sv",
    "rtl/top/clock_divider.sv",
    "rtl/top/axi_lite_slave.sv",
    "rtl/top/register_file.sv",
    "rtl/top/register_bus.sv",
    "rtl/top/scalar_divider.sv",
    "rtl/top/tx_distribution.sv",
    "rtl/top/rx_stations.sv",
    "rtl/top/cancel_stations.sv",
    "rtl/top/root_clock_gates.sv",
    "rtl/top/pimc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
    "top": "pimc_tb",
    "files": [
      "tb/pimc_tb_pkg.sv",
      "tb/axi_lite_master.sv",
      "tb/pimc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=blocks",
      "+test=overrun",
      "+test=streams",
      "+test=registers",
      "+test=resets",
      "+test=idle",
      "+test=fullscale",
   "+test=highlevel",
      "+test=registers +seed=2",
      "+test=resets +seed=2",
         "+test=phase +verilator+rand+reset+1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pimc_model.py",
  "macros": [
    "pimc_branch",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": ["flow/top/func.sdc"]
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
