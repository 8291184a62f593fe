{
    "top": "ack_slice",
    "files": [
        "build/eco/src/rtl/common/cg_wrap.sv",
        "build/eco/src/rtl/common/reset_sync.sv",
        "build/eco/src/rtl/common/secded_enc.sv",
        "build/eco/src/rtl/common/secded_syn.sv",
        "build/eco/src/rtl/common/secded_cor.sv",
        "build/eco/src/rtl/common/mbist_seq.sv",
        "build/eco/src/rtl/common/mbist_cmp.sv",
        "build/eco/src/rtl/common/slice_mem.sv",
        "build/eco/src/rtl/slice/slice_offset.sv",
        "build/eco/src/rtl/slice/slice_diff.sv",
        "build/eco/src/rtl/slice/slice_merge.sv",
        "build/eco/src/rtl/slice/slice_clear.sv",
        "build/eco/src/rtl/slice/slice_ctrl.sv",
        "build/eco/src/rtl/slice/ack_slice.sv"
    ],
    "inc": [],
    "clocks": [
        {
            "port": "clk",
            "period_ns": 1.176,
            "target_ns": 1.176
        }
    ],
    "reset": {
        "port": "rst_n",
        "active": "low",
        "sync": false
    },
    "bench": {
        "top": "ack_slice_tb",
        "files": [
            "macros/macro_fault_pkg.sv",
            "build/eco/src/tb/ack_ref_pkg.sv",
            "build/eco/src/tb/ack_slice_tb.sv"
        ],
        "inc": [],
        "data": [],
        "seconds": 20,
        "plusargs": [
            "+test=loop",
            "+test=hazards",
            "+test=random",
            "+test=immediate",
            "+test=errors",
            "+test=mbist"
        ]
    },
    "spec": "doc/plan.rst",
    "model": "build/eco/src/model/ackref.py",
    "macros": [
        "fakeregfile_128x64"
    ],
    "platform": "asap7",
    "flow": {
        "config": "Makefile",
        "sdc": [
            "sdc/ack_slice/func.sdc"
        ]
    },
    "goal": {
        "figure": "bench_arrivals_per_cycle",
        "claimed": null
    },
    "lineage": {
        "kind": "own",
        "documents": []
    }
}
