# ============================================================================
# test_idle_power.py
# Window, pin activity and verdict steps of the idle power check
# ============================================================================

import json
import os
import sys
from types import SimpleNamespace

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "scripts"))

import idle_power  # noqa: E402

# ---------------------------------------------------------------- small inputs
# A top with one gate, one flop on an escaped name, a four-bit macro on a
# concatenation and one partition instance; the partition holds one buffer.
NETLIST = """\
module part (a, y);
 input a;
 output y;
 BUFx2_ASAP7_75t_R u_buf (.A(a),
    .Y(y));
endmodule
module top (clk, d, q);
 input clk;
 input d;
 output q;
 wire n1;
 wire \\u_x.state[0] ;
 INVx1_ASAP7_75t_R u_inv (.A(d),
    .Y(n1));
 DFFHQNx1_ASAP7_75t_R \\u_x.state[0]$_DFF_P_  (.CLK(clk),
    .D(n1),
    .QN(\\u_x.state[0] ));
 ram4 u_ram (.din({n1,
    d,
    1'b0,
    1'b1}));
 part u_part (.a(\\u_x.state[0] ),
    .y(q));
endmodule
"""

NET_ACTIVITY = """\
(SAIFILE
(SAIFVERSION "2.0")
(DIRECTION "backward")
(DESIGN )
(PROGRAM_NAME "simulator")
(DIVIDER / )
(TIMESCALE 1 ps)
(DURATION 1000)
(INSTANCE bench
(INSTANCE dut
(NET
(clk (T0 500) (T1 500) (TX 0) (TC 20))
(d (T0 600) (T1 400) (TX 0) (TC 4))
(n1 (T0 400) (T1 600) (TX 0) (TC 4))
(u_x\\.state\\[0\\] (T0 0) (T1 0) (TX 1000) (TC 0))
(q (T0 700) (T1 300) (TX 0) (TC 2))
)
(INSTANCE u_part
(NET
(a (T0 700) (T1 300) (TX 0) (TC 2))
(y (T0 700) (T1 300) (TX 0) (TC 2))
)
)
)
)
)
"""


def write(tmp_path, name, text):
    path = tmp_path / name
    path.write_text(text)
    return str(path)


# ---------------------------------------------------------------- windows
def test_windows_from_a_passing_run(tmp_path):
    log = write(tmp_path, "run.log", "FIGURE full_load_start_ns 100.0\nFIGURE full_load_end_ns 900.5\n"
                "FIGURE idle_start_ns 950.0\nFIGURE idle_end_ns 1950.0\nBENCH PASS\n")
    out = str(tmp_path / "windows.txt")
    assert idle_power.windows_command(SimpleNamespace(log=log, out=out)) == 0
    assert open(out).read().split("\n")[:2] == ["full 100.0 900.5 900.6", "idle 950.0 1950.0 1950.1"]


def test_windows_fail_on_a_missing_figure(tmp_path, capsys):
    log = write(tmp_path, "run.log", "FIGURE full_load_start_ns 100.0\nFIGURE full_load_end_ns 900.5\nBENCH PASS\n")
    out = str(tmp_path / "windows.txt")
    assert idle_power.windows_command(SimpleNamespace(log=log, out=out)) == 1
    assert "printed no idle_start_ns or idle_end_ns" in capsys.readouterr().out


# ---------------------------------------------------------------- pin activity
def test_pins_take_their_nets_activity(tmp_path):
    netlist = write(tmp_path, "top.v", NETLIST)
    saif = write(tmp_path, "nets.saif", NET_ACTIVITY)
    out = str(tmp_path / "pins.saif")
    arguments = SimpleNamespace(saif=saif, netlist=[netlist], top="top", scope="bench/dut", out=out)
    assert idle_power.pins_command(arguments) == 0
    _, scopes = idle_power.read_saif(out)
    assert scopes["bench/dut/u_inv"] == {"A": (600, 400, 0, 4), "Y": (400, 600, 0, 4)}
    assert scopes["bench/dut/u_ram"] == {"din[3]": (400, 600, 0, 4), "din[2]": (600, 400, 0, 4),
                                         "din[1]": (1000, 0, 0, 0), "din[0]": (0, 1000, 0, 0)}
    # the flop's output net is unknown all along, so QN gets no activity
    assert scopes["bench/dut/u_x.state[0]$_DFF_P_"] == {"CLK": (500, 500, 0, 20), "D": (400, 600, 0, 4)}
    assert scopes["bench/dut/u_part/u_buf"] == {"A": (700, 300, 0, 2), "Y": (700, 300, 0, 2)}


# ---------------------------------------------------------------- verdict
def power_report(tmp_path, name, cells_w, annotated):
    groups = {group: {"total": 0.0} for group in ("Sequential", "Combinational", "Clock", "Pad")}
    groups["Macro"] = {"total": 0.02}
    groups["Total"] = {"total": cells_w + 0.02}
    report = {"corner": "TT", "sram_macros": 8, "annotated_pins": annotated,
              "unannotated_pins": 1000 - annotated, "groups": groups}
    return write(tmp_path, name, json.dumps(report))


def verdict(tmp_path, idle_w, idle_annotated=1000, idle_end="1950.0"):
    windows = write(tmp_path, "windows.txt", "full 100.0 900.5 900.6\nidle 950.0 1950.0 1950.1\n")
    header = "(SAIFILE\n(TIMESCALE 1 ps)\n(DURATION {})\n(INSTANCE bench\n)\n)\n"
    full_log = write(tmp_path, "full.log", "FIGURE full_load_start_ns 100.0\nFIGURE full_load_end_ns 900.5\n"
                     "STOP at 900.600 ns\n")
    idle_log = write(tmp_path, "idle.log", "FIGURE full_load_start_ns 100.0\nFIGURE full_load_end_ns 900.5\n"
                     f"FIGURE idle_start_ns 950.0\nFIGURE idle_end_ns {idle_end}\nSTOP at 1950.100 ns\n")
    full_saif = write(tmp_path, "full.saif", header.format(800600))
    idle_saif = write(tmp_path, "idle.saif", header.format(1000100))
    arguments = SimpleNamespace(
        windows=windows,
        full=[full_log, full_saif, power_report(tmp_path, "full.json", 0.010, 1000)],
        idle=[idle_log, idle_saif, power_report(tmp_path, "idle.json", idle_w, idle_annotated)],
        limit_pct=15.0, min_annotated_pct=95.0, note=[])
    return idle_power.verdict_command(arguments)


def test_verdict_passes_under_the_limit(tmp_path, capsys):
    assert verdict(tmp_path, 0.001) == 0
    assert "IDLE POWER PASS" in capsys.readouterr().out


def test_verdict_fails_over_the_limit(tmp_path, capsys):
    assert verdict(tmp_path, 0.002) == 1
    assert "20.00% of full load, over the limit of 15%" in capsys.readouterr().out


def test_verdict_fails_on_few_pins_with_activity(tmp_path, capsys):
    assert verdict(tmp_path, 0.001, idle_annotated=900) == 1
    assert "reaches 90.00% of 1000 pins, under 95%" in capsys.readouterr().out


def test_verdict_fails_on_a_moved_window(tmp_path, capsys):
    assert verdict(tmp_path, 0.001, idle_end="1960.0") == 1
    assert "printed idle_end_ns 1960.0, where the RTL run printed 1950.0" in capsys.readouterr().out
