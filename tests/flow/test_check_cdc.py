import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "flow", "check_cdc.py")


# ONE CROSSING
# A flip-flop on a 150 MHz clock feeds the first stage of a synchronizer on a 90 MHz
# clock through one routed net. Bound B1 takes the shorter period, 6.667 ns, less the
# stage's 0.05 ns setup.
def write_case(folder, delay_ps):
    design = {"modules": {"top": {"attributes": {"top": "1"}, "netnames": {
        "fast_clk": {"bits": [1]}, "slow_clk": {"bits": [2]}, "q": {"bits": [3]}, "sync_q": {"bits": [4]}},
        "cells": {
            "src": {"type": "TRELLIS_FF", "port_directions": {"CLK": "input", "Q": "output"},
                    "connections": {"CLK": [1], "Q": [3]}},
            "u.sync_stage_TRELLIS_FF_Q": {"type": "TRELLIS_FF",
                                          "port_directions": {"CLK": "input", "M": "input", "Q": "output"},
                                          "connections": {"CLK": [2], "M": [3], "Q": [4]}}}}}}
    sdf = f"""(DELAYFILE
(CELL (CELLTYPE "x") (INSTANCE src)
(DELAY (ABSOLUTE (IOPATH CLK Q (0:0:100) (0:0:100))))
)
(CELL (CELLTYPE "y") (INSTANCE u.sync_stage_TRELLIS_FF_Q)
(TIMINGCHECK (SETUPHOLD (posedge M) (posedge CLK) (0:0:50) (0:0:50)))
)
(CELL (CELLTYPE "top") (INSTANCE )
(DELAY (ABSOLUTE
(INTERCONNECT src/Q u.sync_stage_TRELLIS_FF_Q/M (0:0:{delay_ps}) (0:0:{delay_ps}))
)))
)
"""
    report = {"fmax": {"fast_clk": {"constraint": 150.0, "achieved": 200.0},
                       "slow_clk": {"constraint": 90.0, "achieved": 200.0}}}
    paths = [os.path.join(folder, name) for name in ("routed.json", "routed.sdf", "report.json")]
    with open(paths[0], "w") as handle:
        json.dump(design, handle)
    with open(paths[1], "w") as handle:
        handle.write(sdf)
    with open(paths[2], "w") as handle:
        json.dump(report, handle)
    return paths


def run(paths):
    return subprocess.run([sys.executable, CHECK] + paths, capture_output=True, text=True)


def test_pass_names_the_shorter_period(tmp_path):
    result = run(write_case(tmp_path, 5000))
    assert result.returncode == 0, result.stdout + result.stderr
    verdict = [line for line in result.stdout.splitlines() if line.startswith("PASS")]
    assert verdict and "shorter of its source and destination periods" in verdict[0]
    assert "destination period\n" not in result.stdout


def test_fails_past_the_source_period(tmp_path):
    # 8 ns fits the 11.1 ns destination period but not the 6.667 ns source period.
    result = run(write_case(tmp_path, 8000))
    assert result.returncode != 0
    assert any(line.startswith("FAIL") for line in result.stdout.splitlines())
