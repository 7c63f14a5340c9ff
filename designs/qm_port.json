{
  "top": "qm_port",
  "files": [
    "rtl/qm_pkg.sv",
    "rtl/qm_port.sv",
    "rtl/qm_port_receive.sv",
    "rtl/qm_port_request.sv",
    "rtl/qm_iso_table.sv",
    "rtl/qm_queue_store.sv",
    "rtl/qm_clock_gate.sv",
    "rtl/qm_sram_256x128.sv",
    "rtl/qm_sram_256x32.sv",
    "rtl/qm_port_registers.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.023,
      "target_ns": 1.023
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "qm_tile_tb",
    "files": [
      "rtl/qm_allocator.sv",
      "rtl/qm_central.sv",
      "rtl/qm_central_registers.sv",
      "rtl/qm_config_bus.sv",
      "rtl/qm_crossbar.sv",
      "rtl/qm_detector.sv",
      "rtl/qm_message_router.sv",
      "rtl/qm_metal_revision.sv",
      "rtl/qm_register_port.sv",
      "rtl/qm_request_fifo.sv",
      "rtl/qm_reset_sync.sv",
      "rtl/qm_station.sv",
      "rtl/qm_sync.sv",
      "rtl/qm_tile.sv",
      "model/qm_reference_pkg.sv",
      "tb/qm_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_port0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=output_contention,handover_gap,paused_handover,spaced_grants,stall_backlog,open_ways,contention_holder,output_shares,single_handover,sparse_holder,lapsed_turn,ended_turn,single_offer,granted_elsewhere",
      "+test=stall_isolated,stall_one_bank,iso_backlog,full_port_drain,stall_write_bank,stall_two_runs,stall_three_runs,stall_short_runs",
      "+test=order,walker_drain,walker_scan,output_sharing,walker_join,walker_yield,walker_race +seed=1",
      "+test=churn,marker_vc3,marker_other_output,workload,stall_one_bank,hot_spot_spread +seed=2 +one_bank_flits=64 +spread_seed=46",
      "+test=isolation,xon_xoff,notify_low_vc,workload,iso_rotation,iso_renumber,detect_reserve,detect_turns +seed=3",
      "+test=single_offer,core_reset,reg_reset,reset_backlog,workload,reset_counts,reset_drops,stall_one_bank +seed=4 +one_bank_flits=112",
      "+test=malformed,gaps,open_tail,workload,long_head_repeat,gapped_contention,full_load_contention,partial_load_contention +seed=5",
      "+test=upstream_reset,downstream_reset,open_queues,way_records,workload,downstream_reset_records,gapped_turns +seed=6",
      "+test=message_storm,held_messages,iso_turns,port_messages,workload,xoff_xon_release,queue_turns +seed=7",
      "+test=no_isolation,bank_pressure,full_port,workload +seed=8",
      "+test=registers,reg_inflight_reset,iso_refill,full_resume,root_tokens,output_credits,peer_ways,reg_read_core_reset,hot_spot_cold,credit_steps,hot_spot_drawn,hot_spot_cold_mixed +seed=7 +mixed_seed=573"
    ]
  },
  "spec": null,
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/qm_port/config.mk",
    "sdc": [
      "constraints/qm_port.sdc"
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
