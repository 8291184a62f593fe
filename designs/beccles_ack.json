{
    "top": "beccles_ack",
    "files": [
        "rtl/common/cg_wrap.sv",
        "rtl/common/sync2.sv",
        "rtl/common/reset_sync.sv",
        "rtl/common/secded_enc.sv",
        "rtl/common/secded_syn.sv",
        "rtl/common/secded_cor.sv",
        "rtl/common/mbist_seq.sv",
        "rtl/common/mbist_cmp.sv",
        "rtl/common/slice_mem.sv",
        "rtl/common/mem_timer.sv",
        "rtl/common/mem_stage.sv",
        "rtl/slice/slice_offset.sv",
        "rtl/slice/slice_diff.sv",
        "rtl/slice/slice_merge.sv",
        "rtl/slice/slice_clear.sv",
        "rtl/slice/slice_ctrl.sv",
        "rtl/slice/ack_slice.sv",
        "rtl/top/ack_fifo.sv",
        "rtl/top/ack_distributor.sv",
        "rtl/top/ack_sweep.sv",
        "rtl/top/ack_timer.sv",
        "rtl/top/ack_request_fe.sv",
        "rtl/top/ack_readout.sv",
        "rtl/top/ack_staging.sv",
        "rtl/top/ack_frame_fields.sv",
        "rtl/top/ack_frame_pack.sv",
        "rtl/top/ack_encoder.sv",
        "rtl/top/ack_counter.sv",
        "rtl/top/ack_reset_ctrl.sv",
        "rtl/top/ack_ahb_regs.sv",
        "rtl/top/ack_reg_xing.sv",
        "rtl/top/ack_core_regs.sv",
        "rtl/top/ack_mbist_ctrl.sv",
        "rtl/top/ack_tap.sv",
        "rtl/top/ack_ctrl.sv",
        "rtl/top/beccles_ack.sv"
    ],
    "inc": [],
    "clocks": [
        {
            "port": "clk",
            "period_ns": 1.176,
            "target_ns": 1.176
        },
        {
            "port": "hclk",
            "period_ns": 2.0,
            "target_ns": 2.0
        },
        {
            "port": "tck",
            "period_ns": 20.0,
            "target_ns": 20.0
        }
    ],
    "reset": {
        "port": "rst_n",
        "active": "low",
        "sync": false
    },
    "more_resets": [
        {
            "port": "hresetn",
            "active": "low"
        },
        {
            "port": "trst_n",
            "active": "low"
        }
    ],
    "bench": {
        "top": "beccles_ack_tb",
        "files": [
            "macros/macro_fault_pkg.sv",
            "tb/ack_ref_pkg.sv",
            "tb/tb_ahb_master.sv",
            "tb/tb_tap_driver.sv",
            "tb/beccles_ack_tb.sv"
        ],
        "inc": [],
        "data": [],
        "seconds": 40,
        "plusargs": [
            "+test=workload",
            "+test=ordering",
            "+test=frames",
            "+test=latency",
            "+test=timer",
            "+test=immediate",
            "+test=init",
            "+test=errors",
            "+test=resets",
            "+test=mbist_tap",
            "+test=mbist_ahb",
            "+test=scan"
        ]
    },
    "spec": "doc/plan.rst",
    "model": "model/ackref.py",
    "macros": [
        "ack_slice",
        "fakeregfile_128x64",
        "fakeram7_2048x39",
        "fakeram7_64x256"
    ],
    "platform": "asap7",
    "flow": {
        "config": "Makefile",
        "sdc": [
            "sdc/beccles_ack/func.sdc"
        ]
    },
    "goal": {
        "figure": "bench_frame_interval_cycles",
        "claimed": null
    },
    "lineage": {
        "kind": "own",
        "documents": []
    }
}
