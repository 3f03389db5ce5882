# ============================================================================
# test_top_utilization.py
# The top utilization reader on small LEF and DEF
# ============================================================================

import os
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "scripts"))

import top_utilization  # noqa: E402

# ---------------------------------------------------------------- small views
# One site, a logic cell, a tap, a filler, a 2 x 4 um SRAM and a 4 x 2 um
# partition; property definitions and pin ports test the LEF reader.
CELL_LEF = """\
VERSION 5.8 ;
PROPERTYDEFINITIONS
  MACRO width INTEGER ;
END PROPERTYDEFINITIONS
SITE core_site
  CLASS CORE ;
  SIZE 0.100 BY 1.000 ;
END core_site
MACRO LOGIC
  CLASS CORE ;
  SIZE 0.500 BY 1.000 ;
  PIN A
    PORT
      LAYER M1 ;
        RECT 0 0 0.1 0.1 ;
    END
  END A
  OBS
    LAYER M1 ;
      RECT 0 0 0.5 1 ;
  END
END LOGIC
MACRO TAP
  CLASS CORE WELLTAP ;
  SIZE 0.200 BY 1.000 ;
END TAP
MACRO FILL
  CLASS CORE SPACER ;
  SIZE 0.100 BY 1.000 ;
END FILL
END LIBRARY
"""

SRAM_LEF = """\
MACRO ram
  CLASS BLOCK ;
  SIZE 2.000 BY 4.000 ;
END ram
"""

PARTITION_LEF = """\
MACRO part
  CLASS BLOCK ;
  SIZE 4.000 BY 2.000 ;
END part
"""

# A 10 x 6 um core: two partitions along the south edge, rows above them,
# one SRAM turned R90 (4 x 2 um) and one upright
COMPONENTS = """\
COMPONENTS 8 ;
    - p0 part + FIXED ( 0 0 ) N ;
    - p1 part + FIXED ( 6000 0 ) FN ;
    - r0 ram + FIXED ( 1000 3000 ) E ;
    - r1 ram + FIXED ( 8000 2000 ) N ;
    - u_a LOGIC + PLACED ( 0 2000 ) N ;
    - u_b LOGIC
      + SOURCE TIMING + PLACED ( 500 2000 ) N ;
    - tap_0 TAP + FIXED ( 5000 2000 ) N ;
    - fill_0 FILL + PLACED ( 5200 2000 ) N ;
END COMPONENTS
"""


def small_def(components=COMPONENTS, extra="", end="END DESIGN\n"):
    rows = "".join(f"ROW ROW_{index} core_site 0 {2000 + 1000 * index} N DO 100 BY 1 STEP 100 0 ;\n"
                   for index in range(4))
    return ("# small top\nVERSION 5.8 ;\nDESIGN small ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            "DIEAREA ( 0 0 ) ( 10000 7000 ) ;\n" + rows + extra + components +
            "PINS 1 ;\n    - a + NET a + DIRECTION INPUT\n      + PLACED ( 0 6000 ) N ;\nEND PINS\n"
            "NETS 1 ;\n    - a ( PIN a ) ( u_a A ) ;\nEND NETS\n" + end)


@pytest.fixture
def views(tmp_path):
    paths = {}
    for name, text in (("cell", CELL_LEF), ("sram", SRAM_LEF), ("partition", PARTITION_LEF)):
        paths[name] = tmp_path / f"{name}.lef"
        paths[name].write_text(text)
    return paths


def run(tmp_path, views, text, *options):
    path = tmp_path / "top.def"
    path.write_text(text)
    return top_utilization.main([str(path), "--lef", str(views["cell"]), "--sram-lef", str(views["sram"]),
                                 "--partition-lef", str(views["partition"]), "--partitions", "2", *options])


def measure(tmp_path, views, text):
    macros, sites = {}, {}
    top_utilization.read_lef(str(views["cell"]), "cell", macros, sites)
    top_utilization.read_lef(str(views["sram"]), "sram", macros, sites)
    top_utilization.read_lef(str(views["partition"]), "partition", macros, sites)
    path = tmp_path / "top.def"
    path.write_text(text)
    return top_utilization.measure(top_utilization.read_def(str(path)), macros, sites, 2)


# ---------------------------------------------------------------- figure
def test_lef_reader_skips_properties_and_pins(views):
    macros, sites = {}, {}
    top_utilization.read_lef(str(views["cell"]), "cell", macros, sites)
    assert sorted(macros) == ["FILL", "LOGIC", "TAP"]
    assert macros["LOGIC"]["class"] == "CORE"
    assert sites["core_site"] == (0.1, 1.0)


def test_figure_counts_logic_and_srams_only(tmp_path, views):
    figure = measure(tmp_path, views, small_def())
    assert figure["core"] == pytest.approx((0.0, 0.0, 10.0, 6.0))
    assert figure["top_area"] == pytest.approx(60.0 - 16.0)
    assert figure["count"]["logic"] == 2 and figure["count"]["sram"] == 2
    assert figure["area"]["tap"] == pytest.approx(0.2)
    assert figure["area"]["fill"] == pytest.approx(0.1)
    assert figure["utilization"] == pytest.approx(100.0 * (1.0 + 16.0) / 44.0)


def test_expect_passes_and_fails(tmp_path, views, capsys):
    assert run(tmp_path, views, small_def(), "--expect", "38.6", "--tolerance", "0.1") == 0
    assert run(tmp_path, views, small_def(), "--expect", "52", "--tolerance", "1") == 1
    assert "13.4 points under the target of 52%" in capsys.readouterr().out


# ---------------------------------------------------------------- bad input
def test_cell_without_lef_fails(tmp_path, views, capsys):
    text = small_def(COMPONENTS.replace("COMPONENTS 8", "COMPONENTS 9").replace(
        "END COMPONENTS", "    - u_c NAND9 + PLACED ( 1000 2000 ) N ;\nEND COMPONENTS"))
    assert run(tmp_path, views, text) == 2
    assert "1 components have no LEF macro: NAND9 (1)" in capsys.readouterr().out


def test_unknown_section_fails(tmp_path, views, capsys):
    text = small_def(extra="BEACONS 1 ;\n    - b ;\nEND BEACONS\n")
    assert run(tmp_path, views, text) == 2
    assert "BEACONS is not one this check reads" in capsys.readouterr().out


def test_component_count_mismatch_fails(tmp_path, views, capsys):
    assert run(tmp_path, views, small_def(COMPONENTS.replace("COMPONENTS 8", "COMPONENTS 7"))) == 2
    assert "declares 7 entries, 8 were read" in capsys.readouterr().out


def test_cut_file_fails(tmp_path, views, capsys):
    assert run(tmp_path, views, small_def(end="")) == 2
    assert "no END DESIGN" in capsys.readouterr().out


def test_missing_partition_fails(tmp_path, views, capsys):
    text = small_def(COMPONENTS.replace("COMPONENTS 8", "COMPONENTS 7").replace(
        "    - p1 part + FIXED ( 6000 0 ) FN ;\n", ""))
    assert run(tmp_path, views, text) == 2
    assert "1 partitions found, not 2" in capsys.readouterr().out


def test_missing_file_fails(tmp_path, views, capsys):
    assert top_utilization.main([str(tmp_path / "none.def"), "--lef", str(views["cell"]),
                                 "--sram-lef", str(views["sram"]),
                                 "--partition-lef", str(views["partition"])]) == 2
    assert "no such DEF file" in capsys.readouterr().out
