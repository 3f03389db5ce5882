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


def test_code3_header_is_corrupt():
    tag = 0x55
    formats = [check_trace.bm.D8] * 16
    assert not check_trace.bm.Group(tag, check_trace.bm.make_header(tag, 7, formats, 0)).bad
    formats[9] = check_trace.bm.OVERFLOW
    assert check_trace.bm.Group(tag, check_trace.bm.make_header(tag, 7, formats, 0)).bad
    assert check_trace.bm.Group(tag, check_trace.bm.make_header(tag, 7, formats, 1)).bad


def test_hit_after_reset_needs_a_new_fetch():
    lines = check_trace.synthetic_trace()
    first_read = next(i for i, line in enumerate(lines) if line.startswith("T 110 REQ"))
    early = lines[:first_read] + ["T 105 RESET m"] + lines[first_read:]
    problems, _ = check_trace.check(early)
    assert any("before a MISS after the reset" in problem for problem in problems)

    addr = int(lines[first_read].split()[5], 16)
    refetched = lines[:first_read] + ["T 105 RESET f", f"T 107 REQ 07 R {addr:010x}", "T 113 RSP 07 107 MISS"] \
        + lines[first_read:]
    problems, _ = check_trace.check(refetched)
    assert problems == []
