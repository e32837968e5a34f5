{
  "top": "montargis_icp",
  "files": [
    "rtl/icp_pkg.sv",
    "rtl/icp_sync.sv",
    "rtl/icp_clock_gate.sv",
    "rtl/icp_sram_2048x39.sv",
    "rtl/icp_prefix_adder.sv",
    "rtl/icp_csa_tree.sv",
    "rtl/icp_mul_sum.sv",
    "rtl/icp_slot_delay.sv",
    "rtl/icp_skid_buffer.sv",
    "rtl/icp_stream_in.sv",
    "rtl/icp_transform.sv",
    "rtl/icp_project.sv",
    "rtl/icp_band_buffer.sv",
    "rtl/icp_sampler.sv",
    "rtl/icp_jacobian.sv",
    "rtl/icp_mac_cell.sv",
    "rtl/icp_accumulator.sv",
    "rtl/icp_control.sv",
    "rtl/icp_ring_node.sv",
    "rtl/montargis_icp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.625, "target_ns": 0.625},
    {"port": "clk_ring", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "montargis_icp_tb",
    "files": ["tb/models/fakeram7_2048x39.sv", "tb/models/icg_model.sv", "tb/icp_tb_ring_agent.sv",
              "tb/icp_tb_ring_node.sv", "tb/icp_tb_stream_agent.sv", "tb/montargis_icp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload",
                 "+test=stalls +seed=1 +list=small,markers,edges,rows",
                 "+test=stalls +seed=2 +list=gates,short,long,lead1",
                 "+test=cases +list=edges,lead1,lead11,lead21,markers",
                 "+test=cases +list=gates,gates_exact,saturate,saturate_swap,ties,range",
                 "+test=cases +list=short,short_row,long,trickle,row_limit",
                 "+test=ring +seed=3 +points=16",
                 "+test=resets +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
                 "+test=reset_start +seed=5 +points=17",
                 "+test=reset_done +seed=6 +points=20",
                 "+test=cases +list=wrap,small",
                 "+test=status +seed=7"]
  },
  "spec": "doc/interface.rst",
  "model": "model/",
  "macros": ["fakeram7_2048x39"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_points_per_kcycle", "claimed": 125},
  "lineage": {"kind": "own", "documents": []}
}
