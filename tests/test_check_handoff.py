# ============================================================================
# test_check_handoff.py
# The hand-off check on a small level and broken copies
# ============================================================================

import os
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "scripts"))

import check_handoff  # noqa: E402

kdb = pytest.importorskip("klayout.db")

LEVEL = "small"

# ---------------------------------------------------------------- small views
# A 10 x 5 um level with a clock, a two-bit input bus and an output
NETLIST = """\
module small (clk, d, q);
  input clk;
  input [1:0] d;
  output q;
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(d[0]), .QN(q));
endmodule
"""

DEF = """\
VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
COMPONENTS 1 ;
    - r0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 36 ) + PLACED ( 5000 0 ) N ;
    - d[0] + NET d[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 0 ) N ;
    - d[1] + NET d[1] + DIRECTION INPUT + USE SIGNAL + PLACED ( 2000 0 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 5000 5000 ) S ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
END PINS
END DESIGN
"""

LEF = """\
VERSION 5.8 ;
MACRO small
  CLASS BLOCK ;
  SIZE 10 BY 5 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
  PIN d[0]
    DIRECTION INPUT ;
  END d[0]
  PIN d[1]
    DIRECTION INPUT ;
  END d[1]
  PIN q
    DIRECTION OUTPUT ;
  END q
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
END small
END LIBRARY
"""

LIBERTY = """\
library (small_{tag}) {{
  /* a comment with {{ braces }} */
  nom_voltage : {voltage};
  nom_temperature : {temperature};
  type ("d") {{ base_type : array; bit_width : 2; bit_from : 1; bit_to : 0; }}
  cell ("small") {{
    pg_pin("VDD") {{ pg_type : primary_power; }}
    pin("clk") {{
      direction : input;
    }}
    bus("d") {{
      bus_type : d;
      direction : input;
      pin("d[1]") {{ direction : input; }}
    }}
    pin("q") {{
      direction : output;
      timing() {{ related_pin : "clk"; }}
    }}
  }}
}}
"""

SPEF = """\
*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DIVIDER /
*NAME_MAP
*1 clk
*2 d[0]
*3 d[1]
*4 q
*5 VDD
*POWER_NETS VDD
*PORTS
*1 I
*2 I
*3 I
*4 O
*D_NET *4 0.001
*END
"""

SIGNOFF = """\
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
"""

SDC_MODE   = "set here [file dirname [info script]]\nsource [file join $here common.sdc]\nsource /opt/helper.tcl\n"
SDC_COMMON = "create_clock -name clk -period 1.0 [get_ports clk]\n"


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as file:
        file.write(text)


def write_gds(path, name=LEVEL, box=(0, 0, 10000, 5000)):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(19, 0)).insert(kdb.Box(*box))
    layout.write(path)


@pytest.fixture
def handoff(tmp_path):
    """A whole hand-off of the small level, with its project root."""
    root = tmp_path / "project"
    write(str(root / "constraints" / "func.sdc"), SDC_MODE)
    write(str(root / "constraints" / "common.sdc"), SDC_COMMON)
    write(str(root / "small.toml"), SIGNOFF)

    folder = tmp_path / "handoff" / LEVEL
    write(str(folder / "small.v"), NETLIST)
    write(str(folder / "stages" / "1_synth.v"), NETLIST)
    write(str(folder / "small.def"), DEF)
    write(str(folder / "stages" / "2_floorplan.def"), DEF)
    for database in (folder / "small.odb", folder / "stages" / "2_floorplan.odb"):
        database.write_bytes(check_handoff.DATABASE_TAG + bytes(16))
    write_gds(str(folder / "small.gds"))
    write(str(folder / "small.lef"), LEF)
    for corner, (voltage, temperature) in check_handoff.CORNERS.items():
        write(str(folder / f"small_{corner}.spef"), SPEF.format(design=LEVEL))
        write(str(folder / f"small_{corner}.lib"),
              LIBERTY.format(tag=corner.lower(), voltage=voltage, temperature=temperature))
        write(str(folder / f"small_{corner}_insertion.tcl"),
              "".join(f"set partition_insertion({corner},{clock}) 100.0\n"
                      for clock in check_handoff.INSERTION_CLOCKS))
    write(str(folder / "sdc" / "func.sdc"), SDC_MODE)
    write(str(folder / "sdc" / "common.sdc"), SDC_COMMON)
    return tmp_path


def run(tmp_path, monkeypatch, capsys):
    monkeypatch.setattr(sys, "argv", [
        "check_handoff.py", str(tmp_path / "handoff"), "--level", LEVEL,
        "--signoff", str(tmp_path / "project" / "small.toml"), "--modes", "func",
        "--stages", "2_floorplan", "--abstract", "--root", str(tmp_path / "project")])
    status = check_handoff.main()
    return status, capsys.readouterr().out


def failures(output):
    return [line for line in output.splitlines() if line.startswith("FAIL")]


# ---------------------------------------------------------------- good input
def test_whole_handoff_passes(handoff, monkeypatch, capsys):
    status, output = run(handoff, monkeypatch, capsys)
    assert failures(output) == []
    assert status == 0
    assert "one top cell small" in output
    assert "4 pins match the netlist's ports" in output


# ---------------------------------------------------------------- bad inputs
def test_lef_without_a_pin_fails(handoff, monkeypatch, capsys):
    lef = handoff / "handoff" / LEVEL / "small.lef"
    lef.write_text(LEF.replace("  PIN d[1]\n    DIRECTION INPUT ;\n  END d[1]\n", ""))
    status, output = run(handoff, monkeypatch, capsys)
    assert status == 1
    assert any("lef pins" in line and "1 netlist port missing: d[1]" in line for line in failures(output))


def test_gds_with_another_top_cell_fails(handoff, monkeypatch, capsys):
    write_gds(str(handoff / "handoff" / LEVEL / "small.gds"), name="small_old")
    status, output = run(handoff, monkeypatch, capsys)
    assert status == 1
    assert any("the top cell is small_old, not small" in line for line in failures(output))


def test_gds_beyond_the_die_fails(handoff, monkeypatch, capsys):
    write_gds(str(handoff / "handoff" / LEVEL / "small.gds"), box=(0, -23, 10000, 5000))
    status, output = run(handoff, monkeypatch, capsys)
    assert status == 1
    assert any("spans (0.000, -0.023)" in line for line in failures(output))


def test_liberty_pin_direction_and_corner_fail(handoff, monkeypatch, capsys):
    liberty = handoff / "handoff" / LEVEL / "small_FF.lib"
    text = LIBERTY.format(tag="ff", voltage=0.63, temperature=100.0)
    liberty.write_text(text.replace('pin("q") {\n      direction : output;', 'pin("q") {\n      direction : input;'))
    status, output = run(handoff, monkeypatch, capsys)
    lines = failures(output)
    assert status == 1
    assert any("liberty FF " in line and "not 0.77 V and 0.0 C" in line for line in lines)
    assert any("liberty FF pins" in line and "q: input against output" in line for line in lines)


def test_spef_of_another_design_fails(handoff, monkeypatch, capsys):
    spef = handoff / "handoff" / LEVEL / "small_TT.spef"
    spef.write_text(SPEF.format(design="other"))
    status, output = run(handoff, monkeypatch, capsys)
    assert status == 1
    assert any("spef TT" in line and "*DESIGN is other, not small" in line for line in failures(output))


def test_missing_views_fail(handoff, monkeypatch, capsys):
    os.remove(handoff / "handoff" / LEVEL / "small_SS.spef")
    os.remove(handoff / "handoff" / LEVEL / "sdc" / "common.sdc")
    os.remove(handoff / "handoff" / LEVEL / "stages" / "2_floorplan.odb")
    status, output = run(handoff, monkeypatch, capsys)
    lines = failures(output)
    assert status == 1
    assert any("spef SS" in line and "is missing" in line for line in lines)
    assert any("sdc func" in line and "sources common.sdc, which the hand-off lacks" in line for line in lines)
    assert any("stage 2_floorplan" in line and "is missing" in line for line in lines)


def test_changed_sdc_and_stage_die_fail(handoff, monkeypatch, capsys):
    write(str(handoff / "handoff" / LEVEL / "sdc" / "func.sdc"), SDC_MODE + "set_load 5 [all_outputs]\n")
    write(str(handoff / "handoff" / LEVEL / "stages" / "2_floorplan.def"), DEF.replace("10000 5000", "12000 5000"))
    status, output = run(handoff, monkeypatch, capsys)
    lines = failures(output)
    assert status == 1
    assert any("differs from constraints/func.sdc" in line for line in lines)
    assert any("stage 2_floorplan" in line and "differs from the final" in line for line in lines)


def test_netlist_without_its_module_cannot_run(handoff, monkeypatch, capsys):
    write(str(handoff / "handoff" / LEVEL / "small.v"), NETLIST.replace("module small", "module other"))
    status, output = run(handoff, monkeypatch, capsys)
    assert status == 1
    assert "holds no module small" in output
    assert "the check could not finish" in output


def test_changed_sourced_sdc_fails(handoff, monkeypatch, capsys):
    write(str(handoff / "handoff" / LEVEL / "sdc" / "common.sdc"), SDC_COMMON.replace("1.0", "2.0"))
    status, output = run(handoff, monkeypatch, capsys)
    assert status == 1
    assert any("sdc/common.sdc differs from the committed common.sdc" in line for line in failures(output))
