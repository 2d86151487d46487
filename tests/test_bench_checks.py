# ============================================================================
# test_bench_checks.py : latency probe and planted faults of the testbench
# ============================================================================

import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def test_bench_checks(tmp_path):
    result = subprocess.run(["make", "-s", "-f", "tests/bench.mk", "checks", f"BUILD={tmp_path}"],
                            cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "bench checks passed" in result.stdout
