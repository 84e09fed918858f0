# Each case names the level whose ports are compared, the registers that are not
# held equal in every cycle, and the outcome it expects: EQUAL (a proof) or
# DIFFERENT (a counterexample).

# the head register of the input queue, loaded also with nothing to load
HEAD_LOAD = {
    "file": "tcc_bank_inq.sv", "line": 35,
    "original": "head_free && (push || !ring_empty)",
    "mutated": "head_free && 1'b1",
}

# the walk queue's head slot taken as a drain-buffer request while empty
DRAIN_REQUEST = {
    "file": "tcc_bank.sv", "line": 117,
    "original": "walk_head_valid && (walk_head_op == WALK_DRAIN)",
    "mutated": "1'b1 && (walk_head_op == WALK_DRAIN)",
}

# a clear operation no longer issues ahead of a drain that waits for room
CLEAR_ROOM = {
    "file": "tcc_rmw.sv", "line": 122,
    "original": "(walk_need == '0)",
    "mutated": "(walk_need == ROOM_W'(3'b100))",
}

# a flush that the changed bank starts with no drain-buffer operation finds no
# counts after a reset, so its own registers may differ
FLUSH_STATE = {f"u_preagg.{name}": None for name in ("flush_active", "flush_mask", "flush_in_register")}

CASES = {
    # tcc_bank survivor 97; the head register may hold anything while its
    # valid bit is low
    "inq_head_load": {
        "level": "tcc_bank", "mutation": HEAD_LOAD,
        "free": {"head": "head_valid"},
        "mode": "prove", "depth": 2, "reset_cycles": 2, "expect": "EQUAL",
    },

    # a change that the ports show, which the proof must reject: an update
    # pushed into an empty queue no longer loads the head register
    "inq_head_load_broken": {
        "level": "tcc_bank",
        "mutation": dict(HEAD_LOAD, mutated="head_free && !ring_empty"),
        "free": {"head": "head_valid"},
        "mode": "prove", "depth": 6, "reset_cycles": 2, "expect": "DIFFERENT",
    },

    # tcc_bank survivor 5 and tcc_top survivor 18 at the bank's own ports,
    # where a walker other than the top's can show them
    "drain_request_bank": {
        "level": "tcc_bank", "mutation": DRAIN_REQUEST, "free": FLUSH_STATE,
        "mode": "bmc", "depth": 16, "reset_cycles": 2, "single_reset": True, "expect": "DIFFERENT",
    },
    "clear_room_bank": {
        "level": "tcc_bank", "mutation": CLEAR_ROOM, "free": {},
        "mode": "bmc", "depth": 20, "reset_cycles": 2, "single_reset": True, "expect": "DIFFERENT",
    },

    # tcc_bank survivor 5 in all four banks of the top, for the cycles after a
    # core reset in which a walk queue can hold a stale drain-buffer code; the
    # buffer's flush registers may differ, since their flush finds no counts
    "drain_request_top": {
        "level": "tcc_top", "mutation": DRAIN_REQUEST,
        "free": {f"u_bank{bank}.{name}": None for bank in range(4) for name in FLUSH_STATE},
        "mode": "bmc", "depth": 40, "reset_cycles": 8, "single_reset": True, "expect": "EQUAL",
    },
}
