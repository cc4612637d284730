{
  "top": "qsch_slice",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/slice/qsch_slice.sv",
    "rtl/slice/slice_admit.sv",
    "rtl/slice/slice_group.sv",
    "rtl/slice/slice_group_picker.sv",
    "rtl/slice/slice_meter.sv",
    "rtl/slice/slice_port_schedule.sv",
    "rtl/slice/slice_queue_picker.sv",
    "rtl/slice/slice_scrub.sv",
    "rtl/slice/slice_timer_wheel.sv",
    "rtl/slice/slice_update_port.sv",
    "rtl/slice/slice_work.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "qsch_tb",
    "files": [
      "rtl/macros/fakeregfile_128x64.sv",
      "rtl/common/regfile_128x64.sv",
      "rtl/common/reset_sync.sv",
      "rtl/common/sync_bit.sv",
      "rtl/top/qsch_dispatch.sv",
      "rtl/top/qsch_first_set.sv",
      "rtl/top/qsch_ingress.sv",
      "rtl/top/qsch_issue.sv",
      "rtl/top/qsch_meter.sv",
      "rtl/top/qsch_picker.sv",
      "rtl/top/qsch_refill.sv",
      "rtl/top/qsch_time_core.sv",
      "rtl/top/qsch_time_ref.sv",
      "rtl/top/qsch_update_port.sv",
      "tb/qsch_tb_pkg.sv",
      "tb/qsch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=single_slice,due_bank,double_update",
      "+test=lists,update_burst,scrub_bank",
      "+test=deficits,early_clear,early_clear_tenants",
      "+test=metering",
      "+test=tenants,second_append_tenants,single_group,in_flight_update,paired_appends,reset_listed_work,scrub_dispatch",
      "+test=tenants +seed=2",
      "+test=tenants +seed=4",
      "+test=config,config_reads",
      "+test=core_reset,group_order",
      "+test=ref_reset,both_resets",
      "+test=random,owner_moves,owned_pair +seed=1"
    ],
    "instance": "dut.u_slice0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/qsch_slice.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "rtl/macros/fakeram_256x64.sv"
    },
    {
      "name": "fakeram7_256x32",
      "model": "rtl/macros/fakeram7_256x32.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/qsch_slice/config.mk",
    "sdc": [
      "constraints/qsch_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
