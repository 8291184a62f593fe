{
    "top": "beccles_ack",
    "files": [
        "build/eco/src/rtl/common/cg_wrap.sv",
        "build/eco/src/rtl/common/sync2.sv",
        "build/eco/src/rtl/common/reset_sync.sv",
        "build/eco/src/rtl/common/secded_enc.sv",
        "build/eco/src/rtl/common/secded_syn.sv",
        "build/eco/src/rtl/common/secded_cor.sv",
        "build/eco/src/rtl/common/mbist_seq.sv",
        "build/eco/src/rtl/common/mbist_cmp.sv",
        "build/eco/src/rtl/common/slice_mem.sv",
        "build/eco/src/rtl/common/mem_timer.sv",
        "build/eco/src/rtl/common/mem_stage.sv",
        "build/eco/src/rtl/slice/slice_offset.sv",
        "build/eco/src/rtl/slice/slice_diff.sv",
        "build/eco/src/rtl/slice/slice_merge.sv",
        "build/eco/src/rtl/slice/slice_clear.sv",
        "build/eco/src/rtl/slice/slice_ctrl.sv",
        "build/eco/src/rtl/slice/ack_slice.sv",
        "build/eco/src/rtl/top/ack_fifo.sv",
        "build/eco/src/rtl/top/ack_distributor.sv",
        "build/eco/src/rtl/top/ack_sweep.sv",
        "build/eco/src/rtl/top/ack_timer.sv",
        "build/eco/src/rtl/top/ack_request_fe.sv",
        "build/eco/src/rtl/top/ack_readout.sv",
        "build/eco/src/rtl/top/ack_staging.sv",
        "build/eco/src/rtl/top/ack_frame_fields.sv",
        "build/eco/src/rtl/top/ack_frame_pack.sv",
        "build/eco/src/rtl/top/ack_encoder.sv",
        "build/eco/src/rtl/top/ack_counter.sv",
        "build/eco/src/rtl/top/ack_reset_ctrl.sv",
        "build/eco/src/rtl/top/ack_ahb_regs.sv",
        "build/eco/src/rtl/top/ack_reg_xing.sv",
        "build/eco/src/rtl/top/ack_core_regs.sv",
        "build/eco/src/rtl/top/ack_mbist_ctrl.sv",
        "build/eco/src/rtl/top/ack_tap.sv",
        "build/eco/src/rtl/top/ack_ctrl.sv",
        "build/eco/src/rtl/top/beccles_ack.sv"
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
            "build/eco/src/tb/ack_ref_pkg.sv",
            "build/eco/src/tb/tb_ahb_master.sv",
            "build/eco/src/tb/tb_tap_driver.sv",
            "build/eco/src/tb/beccles_ack_tb.sv"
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
            "+test=mbist_ahb"
        ]
    },
    "spec": "doc/plan.rst",
    "model": "build/eco/src/model/ackref.py",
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
