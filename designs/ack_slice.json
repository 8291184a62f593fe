{
    "top": "ack_slice",
    "files": [
        "rtl/common/cg_wrap.sv",
        "rtl/common/reset_sync.sv",
        "rtl/common/secded_enc.sv",
        "rtl/common/secded_syn.sv",
        "rtl/common/secded_cor.sv",
        "rtl/common/mbist_seq.sv",
        "rtl/common/mbist_cmp.sv",
        "rtl/common/slice_mem.sv",
        "rtl/slice/slice_offset.sv",
        "rtl/slice/slice_diff.sv",
        "rtl/slice/slice_merge.sv",
        "rtl/slice/slice_clear.sv",
        "rtl/slice/slice_ctrl.sv",
        "rtl/slice/ack_slice.sv"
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
            "tb/ack_ref_pkg.sv",
            "tb/ack_slice_tb.sv"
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
            "+test=mbist",
            "+test=scan"
        ]
    },
    "spec": "doc/plan.rst",
    "model": "model/ackref.py",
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
