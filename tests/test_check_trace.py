# ============================================================================
# test_check_trace.py
# The trace checker passes clean traces and catches corrupt ones
# ============================================================================

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import check_trace  # noqa: E402


def test_clean_trace_agrees():
    problems, counts = check_trace.check(check_trace.synthetic_trace())
    assert problems == []
    assert counts["HIT"] == 2 and counts["ACK"] == 1


def test_corrupt_hit_data_fails():
    lines = check_trace.synthetic_trace()
    lines = [line.replace(" HIT ", " HIT 1", 1)[:-1] if " HIT " in line else line for line in lines]
    problems, _ = check_trace.check(lines)
    assert any("HIT data" in problem for problem in problems)


def test_missing_final_image_fails():
    lines = [line for line in check_trace.synthetic_trace() if not line.startswith("FIN")]
    problems, _ = check_trace.check(lines)
    assert problems


def test_self_test_exit_status():
    result = subprocess.run([sys.executable, os.path.join(HERE, "check_trace.py"), "--self-test"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
