# ============================================================================
# test_spare_distance.py : spare-distance check on small layouts
# ============================================================================

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "checks" / "spare_distance.py"
CLUSTER = ROOT / "flow" / "spare_cluster.txt"
KIT_LEFS = [Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
            / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]

# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------

# Width in um, input pins and output pins, as in the kit's LEF
CELLS = {
    "INVx1":   (0.162, "A", "Y"),
    "INVx3":   (0.270, "A", "Y"),
    "BUFx2":   (0.270, "A", "Y"),
    "BUFx4":   (0.378, "A", "Y"),
    "NAND2x1": (0.324, "A B", "Y"),
    "NOR2x1":  (0.324, "A B", "Y"),
    "XOR2x1":  (0.648, "A B", "Y"),
    "XNOR2x1": (0.648, "A B", "Y"),
    "AOI22x1": (0.540, "A1 A2 B1 B2", "Y"),
    "OAI22x1": (0.540, "A1 A2 B1 B2", "Y"),
    "SDFHx1":  (1.350, "CLK D SE SI", "QN"),
    "TIELOx1": (0.162, "", "L"),
}
LOGIC = "INVx1_ASAP7_75t_R"
TAP = "TAPCELL_ASAP7_75t_R"
FILLER = "FILLER_ASAP7_75t_R"
BLOCK = "fakeregfile_64x64"


def lef_macro(name, width, inputs, outputs, kind="CORE", height=0.27):
    lines = [f"MACRO {name}", f"  CLASS {kind} ;", f"  SIZE {width} BY {height} ;"]
    for pin, direction, use in ([(pin, "INPUT", "SIGNAL") for pin in inputs.split()]
                                + [(pin, "OUTPUT", "SIGNAL") for pin in outputs.split()]
                                + [("VDD", "INOUT", "POWER"), ("VSS", "INOUT", "GROUND")]):
        lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"    USE {use} ;",
                  "    PORT", "      LAYER M1 ;", "        RECT 0 0 0.018 0.27 ;", "    END",
                  f"  END {pin}"]
    lines += ["  OBS", "    LAYER M1 ;", "  END", f"END {name}", ""]
    return "\n".join(lines)


@pytest.fixture(scope="module")
def lef(tmp_path_factory):
    macros = []
    for flavour in ("L", "R"):
        for cell, (width, inputs, outputs) in CELLS.items():
            kind = "CORE TIELOW" if cell.startswith("TIE") else "CORE"
            macros.append(lef_macro(f"{cell}_ASAP7_75t_{flavour}", width, inputs, outputs, kind))
    macros.append(lef_macro(TAP, 0.108, "", "", "CORE WELLTAP"))
    macros.append(lef_macro(FILLER, 0.108, "", "", "CORE SPACER"))
    macros.append(lef_macro(BLOCK, 8.36, "clk", "rd_out", "BLOCK", height=28.0))
    path = tmp_path_factory.mktemp("lef") / "cells.lef"
    path.write_text("VERSION 5.8 ;\n" + "\n".join(macros) + "END LIBRARY\n")
    return path


def cluster_roles():
    roles = []
    for line in CLUSTER.read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if words:
            roles.append((words[0], words[1], int(words[2]), words[3]))
    return roles


def pins_of(master):
    _, inputs, outputs = CELLS[master.split("_ASAP7")[0]]
    return inputs.split(), outputs.split()


# ----------------------------------------------------------------------------
# Synthetic layout
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self, units=4000, die=(40.0, 80.0)):
        self.units = units
        self.die = die
        self.components = {}
        self.nets = {}

    def place(self, name, master, x, y, orient="N"):
        self.components[name] = (master, x, y, orient)

    def connect(self, net, instance, pin):
        self.nets.setdefault(net, []).append((instance, pin))

    def add_cluster(self, column, row, x, y):
        """One complete cluster in a single row from (x, y), inputs tied."""
        cluster = f"c{column}r{row}"
        for role, master, count, tie in cluster_roles():
            for index in range(count):
                name = f"spare_{cluster}_{role}_{index}"
                self.place(name, master, x, y, "FS" if row % 2 else "N")
                x += CELLS[master.split("_ASAP7")[0]][0]
                inputs, outputs = pins_of(master)
                if role == "tie":
                    self.connect(name.replace("_tie_", "_low_"), name, outputs[0])
                    continue
                for pin in inputs:
                    self.connect(f"spare_{cluster}_low_{tie}", name, pin)
                if index == 0:
                    self.connect(f"{name}_{outputs[0]}", name, outputs[0])

    def add_logic(self):
        """A grid of inverters in the south half, with taps, fill and a block north."""
        previous = None
        for step_x in range(10):
            for step_y in range(10):
                name = f"u_logic\\[{step_x * 10 + step_y}\\]"
                self.place(name, LOGIC, 1.0 + 4.0 * step_x, 1.0 + 3.9 * step_y)
                if previous:
                    self.connect(f"n_{name}", previous, "Y")
                    self.connect(f"n_{name}", name, "A")
                previous = name
        self.connect("in_port", "PIN", "in_port")
        self.connect("in_port", "u_logic\\[0\\]", "A")
        self.place("TAP_0", TAP, 2.0, 75.0)
        self.place("FILLER_0", FILLER, 30.0, 78.0, "FS")
        self.place("u_regfile", BLOCK, 10.0, 45.0)

    def passing(self):
        self.add_logic()
        for column, x in enumerate((6.0, 26.0)):
            for row, y in enumerate((10.0, 30.0)):
                self.add_cluster(column, row, x, y)
        return self

    def move(self, instance, pin, net):
        for members in self.nets.values():
            if (instance, pin) in members:
                members.remove((instance, pin))
        self.connect(net, instance, pin)

    def drop(self, instance):
        del self.components[instance]
        for members in self.nets.values():
            members[:] = [member for member in members if member[0] != instance]

    def write(self, path):
        dbu = self.units
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN plc_lane ;",
                 f"UNITS DISTANCE MICRONS {dbu} ;",
                 f"DIEAREA ( 0 0 ) ( {round(self.die[0] * dbu)} {round(self.die[1] * dbu)} ) ;",
                 f"ROW ROW_1 asap7sc7p5t 0 0 N DO 100 BY 1 STEP {round(0.054 * dbu)} 0 ;",
                 f"COMPONENTS {len(self.components)} ;"]
        for name, (master, x, y, orient) in self.components.items():
            lines.append(f"    - {name} {master} + SOURCE DIST + PLACED "
                         f"( {round(x * dbu)} {round(y * dbu)} ) {orient} ;")
        lines += ["END COMPONENTS", "PINS 1 ;",
                  "    - in_port + NET in_port + DIRECTION INPUT + USE SIGNAL",
                  "      + PORT + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 4000 ) N ;",
                  "END PINS", "SPECIALNETS 1 ;", "    - VSS ( * VSS ) + USE GROUND",
                  "      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 0 ) ( 160000 0 ) ;", "END SPECIALNETS",
                  f"NETS {len(self.nets)} ;"]
        for net, members in self.nets.items():
            groups = " ".join(f"( {instance} {pin} )" for instance, pin in members)
            lines += [f"    - {net} {groups} + USE SIGNAL",
                      "      + ROUTED M2 ( 5121 57195 ) ( * 58203 )",
                      "      NEW M1 ( 5157 57195 ) VIA12 ;"]
        lines += ["END NETS", "END DESIGN", ""]
        path.write_text("\n".join(lines))
        return path


def run(definition, lef, *extra, cluster=CLUSTER, lefs=None):
    command = [sys.executable, str(CHECK), "--def", str(definition), "--lef", *map(str, lefs or [lef]),
               "--cluster", str(cluster), "--level", "plc_lane", *extra]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def status(output, item):
    for line in output.splitlines():
        words = line.split()
        if len(words) > 2 and words[2] == f"plc_lane/{item}":
            return words[0]
    return None


def note(output, item):
    for line in output.splitlines():
        if line.startswith("note") and f" plc_lane/{item}: " in line:
            return line.split(f" plc_lane/{item}: ", 1)[1]
    return None


def cluster_size():
    return sum(count for _, _, count, _ in cluster_roles())


# ----------------------------------------------------------------------------
# Passing layouts
# ----------------------------------------------------------------------------

def test_passing_layout(tmp_path, lef):
    code, output = run(Layout().passing().write(tmp_path / "good.def"), lef)
    assert code == 0, output
    for item in ("clusters", "complete", "inputs_tied", "outputs_open", "tie_nets", "roles"):
        assert status(output, item) == "PASS", output
    assert f"4 clusters, {4 * cluster_size()} spare cells" in output
    assert "0 of 100 cells beyond reach of a role" in output
    assert note(output, "used") == "0 spares used"
    assert "0 of 100 cells beyond 30 um of a complete cluster (4 complete clusters)" in note(output, "cluster_reach")


def test_passing_layout_at_other_units(tmp_path, lef):
    code, output = run(Layout(units=1000).passing().write(tmp_path / "good.def"), lef)
    assert code == 0, output


@pytest.mark.skipif(not all(path.exists() for path in KIT_LEFS), reason="kit LEF files not installed")
def test_passing_layout_with_kit_lefs(tmp_path, lef):
    code, output = run(Layout().passing().write(tmp_path / "good.def"), lef, lefs=[lef] + KIT_LEFS)
    assert code == 0, output


def test_self_test_drops_central_cluster(tmp_path, lef):
    code, output = run(Layout().passing().write(tmp_path / "good.def"), lef, "--self-test")
    assert code == 0, output
    assert "self-test passed" in output
    assert "FAIL  spare_distance plc_lane/roles" in output


def test_self_test_takes_out_one_role(tmp_path, lef):
    code, output = run(Layout().passing().write(tmp_path / "good.def"), lef, "--self-test-roles")
    assert code == 0, output
    assert "self-test passed" in output
    lost = int(output.split("cells lost the role")[0].split(", ")[-1])
    assert lost > 0
    assert f"{lost} of 100 cells beyond reach of a role" in output
    assert "FAIL  spare_distance plc_lane/roles" in output


# ----------------------------------------------------------------------------
# Used spares
# ----------------------------------------------------------------------------

def test_input_moved_to_logic_net(tmp_path, lef):
    layout = Layout().passing()
    layout.move("spare_c0r0_nand2_0", "A", "n_u_logic\\[3\\]")
    code, output = run(layout.write(tmp_path / "input.def"), lef)
    assert code == 0, output
    assert note(output, "used") == "1 spares used"
    assert "spare_c0r0_nand2_0  nand2  c0r0  (A on n_u_logic\\[3\\])" in output
    assert status(output, "inputs_tied") == "PASS"


def test_output_driving_load(tmp_path, lef):
    layout = Layout().passing()
    layout.connect("spare_c0r0_inv1_0_Y", "u_logic\\[5\\]", "A")
    code, output = run(layout.write(tmp_path / "output.def"), lef)
    assert code == 0, output
    assert "spare_c0r0_inv1_0  inv1  c0r0  (Y drives u_logic\\[5\\]/A)" in output
    assert status(output, "outputs_open") == "PASS"


def test_tie_driving_load(tmp_path, lef):
    layout = Layout().passing()
    layout.connect("spare_c1r1_low_0", "u_logic\\[5\\]", "A")
    code, output = run(layout.write(tmp_path / "tie.def"), lef)
    assert code == 0, output
    assert "spare_c1r1_tie_0  tie  c1r1  (L drives u_logic\\[5\\]/A)" in output
    assert status(output, "tie_nets") == "PASS"


def test_input_on_other_tie_net_of_own_cluster_is_unused(tmp_path, lef):
    layout = Layout().passing()
    layout.move("spare_c1r0_aoi22_1", "B2", "spare_c1r0_low_0")
    code, output = run(layout.write(tmp_path / "wrong_tie.def"), lef)
    assert code == 1, output
    assert note(output, "used") == "0 spares used"
    assert status(output, "inputs_tied") == "FAIL"


# ----------------------------------------------------------------------------
# Roles in reach
# ----------------------------------------------------------------------------

# u_logic[0] at (1, 1) um has c0r0 alone in reach, and every other cluster
# lies more than 30 um from it.

def test_role_held_twice_with_one_used(tmp_path, lef):
    layout = Layout().passing()
    layout.move("spare_c0r0_nand2_0", "A", "n_u_logic\\[3\\]")
    code, output = run(layout.write(tmp_path / "one_used.def"), lef)
    assert code == 0, output
    assert status(output, "roles") == "PASS"
    assert "0 of 100 cells beyond reach of a role" in output


def test_role_held_twice_with_both_used(tmp_path, lef):
    layout = Layout().passing()
    layout.move("spare_c0r0_nand2_0", "A", "n_u_logic\\[3\\]")
    layout.connect("n_spare_c0r0_nand2_1", "spare_c0r0_nand2_1", "Y")
    layout.connect("n_spare_c0r0_nand2_1", "u_logic\\[7\\]", "A")
    code, output = run(layout.write(tmp_path / "both_used.def"), lef)
    assert code == 1, output
    assert note(output, "used") == "2 spares used"
    assert status(output, "roles") == "FAIL"
    line = next(line for line in output.splitlines() if "u_logic\\[0\\] (INVx1_ASAP7_75t_R)" in line)
    assert "nand2 " in line and " um" in line
    assert "inv1" not in line


def test_role_held_once_and_used(tmp_path, lef):
    layout = Layout().passing()
    layout.move("spare_c0r0_xor2_0", "B", "n_u_logic\\[3\\]")
    code, output = run(layout.write(tmp_path / "xor_used.def"), lef)
    assert code == 1, output
    assert status(output, "roles") == "FAIL"
    assert "u_logic\\[0\\] (INVx1_ASAP7_75t_R) at (1.08, 1.14) um, xor2 " in output


def test_take_role_option(tmp_path, lef):
    path = Layout().passing().write(tmp_path / "good.def")
    code, output = run(path, lef, "--take-role", "c0r0", "nand2")
    assert code == 1, output
    assert "every nand2 of cluster c0r0 taken as used (2 cells)" in output
    assert "spare_c0r0_nand2_1  nand2  c0r0  (taken out by the self-test)" in output
    assert status(output, "roles") == "FAIL"
    code, output = run(path, lef, "--take-role", "c0r0", "mux2")
    assert code == 1, output
    assert "role mux2 is not in" in output


# ----------------------------------------------------------------------------
# Reach of complete clusters
# ----------------------------------------------------------------------------

def test_cluster_reach_reported_without_failing(tmp_path, lef):
    layout = Layout().passing()
    layout.move("spare_c0r0_nand2_0", "A", "n_u_logic\\[3\\]")
    code, output = run(layout.write(tmp_path / "one_used.def"), lef)
    assert code == 0, output
    reach = note(output, "cluster_reach")
    assert "beyond 30 um of a complete cluster (3 complete clusters)" in reach
    assert not reach.split(", ")[1].startswith("0 of")
    assert "u_logic\\[0\\] (INVx1_ASAP7_75t_R) at (1.08, 1.14) um, nearest complete cluster" in output


def test_cluster_reach_counts_untied_cluster_out(tmp_path, lef):
    layout = Layout().passing()
    layout.nets["spare_c0r0_low_1"].remove(("spare_c0r0_flop_0", "CLK"))
    code, output = run(layout.write(tmp_path / "untied.def"), lef)
    assert code == 1, output
    assert "(3 complete clusters)" in note(output, "cluster_reach")


# ----------------------------------------------------------------------------
# Failing layouts
# ----------------------------------------------------------------------------

def test_cluster_removed(tmp_path, lef):
    layout = Layout().passing()
    for name in [name for name in layout.components if name.startswith("spare_c0r0_")]:
        layout.drop(name)
    code, output = run(layout.write(tmp_path / "removed.def"), lef)
    assert code == 1, output
    assert status(output, "roles") == "FAIL"
    assert "u_logic\\[0\\] (INVx1_ASAP7_75t_R)" in output
    assert status(output, "complete") == "PASS"
    assert "(3 complete clusters)" in note(output, "cluster_reach")
    assert not note(output, "cluster_reach").split(", ")[1].startswith("0 of")


def test_drop_cluster_option(tmp_path, lef):
    code, output = run(Layout().passing().write(tmp_path / "good.def"), lef, "--drop-cluster", "c0r0")
    assert code == 1, output
    assert status(output, "roles") == "FAIL"
    assert f"judged without cluster c0r0 ({cluster_size()} cells)" in output


def test_drop_of_unknown_cluster(tmp_path, lef):
    code, output = run(Layout().passing().write(tmp_path / "good.def"), lef, "--drop-cluster", "c9r9")
    assert code == 1, output
    assert "no cluster c9r9 to drop" in output


def test_no_cluster(tmp_path, lef):
    layout = Layout()
    layout.add_logic()
    code, output = run(layout.write(tmp_path / "bare.def"), lef)
    assert code == 1, output
    assert status(output, "clusters") == "FAIL"
    assert status(output, "roles") == "FAIL"


def test_incomplete_cluster(tmp_path, lef):
    layout = Layout().passing()
    layout.drop("spare_c1r1_xor2_0")
    code, output = run(layout.write(tmp_path / "incomplete.def"), lef)
    assert code == 1, output
    assert status(output, "complete") == "FAIL"
    assert "c1r1: xor2 0 missing" in output


def test_wrong_master(tmp_path, lef):
    layout = Layout().passing()
    _, x, y, orient = layout.components["spare_c0r1_flop_1"]
    layout.components["spare_c0r1_flop_1"] = ("SDFHx1_ASAP7_75t_L", x, y, orient)
    code, output = run(layout.write(tmp_path / "master.def"), lef)
    assert code == 1, output
    assert "spare_c0r1_flop_1 is SDFHx1_ASAP7_75t_L, not SDFHx1_ASAP7_75t_R" in output


def test_stray_spare_name(tmp_path, lef):
    layout = Layout().passing()
    layout.place("spare_c0r0_mux2_0", LOGIC, 8.0, 12.0)
    code, output = run(layout.write(tmp_path / "stray.def"), lef)
    assert code == 1, output
    assert "spare_c0r0_mux2_0: name fits no role" in output


def test_untied_input(tmp_path, lef):
    layout = Layout().passing()
    layout.nets["spare_c0r0_low_1"].remove(("spare_c0r0_flop_0", "CLK"))
    code, output = run(layout.write(tmp_path / "untied.def"), lef)
    assert code == 1, output
    assert status(output, "inputs_tied") == "FAIL"
    assert "spare_c0r0_flop_0/CLK is not connected" in output


def test_input_on_wrong_tie(tmp_path, lef):
    layout = Layout().passing()
    layout.nets["spare_c1r0_low_1"].remove(("spare_c1r0_aoi22_1", "B2"))
    layout.connect("spare_c1r0_low_0", "spare_c1r0_aoi22_1", "B2")
    code, output = run(layout.write(tmp_path / "wrong_tie.def"), lef)
    assert code == 1, output
    assert "spare_c1r0_aoi22_1/B2 is on spare_c1r0_low_0, not the net of spare_c1r0_tie_1" in output


def test_output_shorted_to_driver(tmp_path, lef):
    layout = Layout().passing()
    layout.connect("spare_c0r0_inv1_0_Y", "u_logic\\[5\\]", "Y")
    code, output = run(layout.write(tmp_path / "output.def"), lef)
    assert code == 1, output
    assert status(output, "outputs_open") == "FAIL"
    assert "spare_c0r0_inv1_0/Y shares spare_c0r0_inv1_0_Y with u_logic\\[5\\]/Y" in output


def test_driver_on_tie_net(tmp_path, lef):
    layout = Layout().passing()
    layout.connect("spare_c1r1_low_0", "u_logic\\[5\\]", "Y")
    code, output = run(layout.write(tmp_path / "foreign.def"), lef)
    assert code == 1, output
    assert status(output, "tie_nets") == "FAIL"
    assert "spare_c1r1_low_0 also holds u_logic\\[5\\]/Y" in output


def test_spare_input_on_two_nets(tmp_path, lef):
    layout = Layout().passing()
    layout.connect("spare_c1r1_low_0", "spare_c0r0_nand2_1", "A")
    code, output = run(layout.write(tmp_path / "two_nets.def"), lef)
    assert code == 1, output
    assert "spare_c0r0_nand2_1  nand2  c0r0  (A on spare_c1r1_low_0)" in output
    assert status(output, "inputs_tied") == "FAIL"
    assert "spare_c0r0_nand2_1/A is on 2 nets" in output


# ----------------------------------------------------------------------------
# Failing self-tests
# ----------------------------------------------------------------------------

def test_self_tests_on_failing_layout(tmp_path, lef):
    layout = Layout().passing()
    for name in [name for name in layout.components if name.startswith("spare_c0r0_")]:
        layout.drop(name)
    path = layout.write(tmp_path / "removed.def")
    for option in ("--self-test", "--self-test-roles"):
        code, output = run(path, lef, option)
        assert code == 1, output
        assert "self-test FAILED: the roles of the level as it is did not pass" in output


def test_self_tests_without_a_sole_cluster(tmp_path, lef):
    layout = Layout().passing()
    for column, x in enumerate((6.0, 26.0)):
        for row, y in enumerate((10.0, 30.0)):
            layout.add_cluster(column, row + 2, x, y)
    path = layout.write(tmp_path / "doubled.def")
    for option in ("--self-test", "--self-test-roles"):
        code, output = run(path, lef, option)
        assert code == 1, output
        assert "no cluster alone brings a role to any cell" in output


# ----------------------------------------------------------------------------
# Inputs that cannot be read
# ----------------------------------------------------------------------------

def test_unparseable_nets(tmp_path, lef):
    path = Layout().passing().write(tmp_path / "broken.def")
    path.write_text(path.read_text().replace("    - spare_c0r0_low_0 (", "    spare_c0r0_low_0 (", 1))
    code, output = run(path, lef)
    assert code == 1, output
    assert "ERROR" in output


def test_truncated_file(tmp_path, lef):
    path = Layout().passing().write(tmp_path / "truncated.def")
    text = path.read_text()
    path.write_text(text[:text.index("END NETS") - 200])
    code, output = run(path, lef)
    assert code == 1, output
    assert "ERROR" in output


def test_missing_nets_section(tmp_path, lef):
    path = Layout().passing().write(tmp_path / "no_nets.def")
    text = path.read_text()
    path.write_text(text[:text.index("NETS ")] + "END DESIGN\n")
    code, output = run(path, lef)
    assert code == 1, output
    assert "has no NETS section" in output


def test_net_pin_missing_from_lef(tmp_path, lef):
    layout = Layout().passing()
    layout.connect("spare_c0r0_inv1_0_Y", "u_logic\\[5\\]", "Z")
    code, output = run(layout.write(tmp_path / "pin.def"), lef)
    assert code == 1, output
    assert "INVx1_ASAP7_75t_R has no pin Z in the LEF" in output


def test_missing_file(tmp_path, lef):
    code, output = run(tmp_path / "absent.def", lef)
    assert code == 1, output
    assert "ERROR" in output


def test_unreadable_cluster_file(tmp_path, lef):
    cluster = tmp_path / "cluster.txt"
    text = CLUSTER.read_text().replace("NAND2x1_ASAP7_75t_L     2", "NAND2x1_ASAP7_75t_L     two")
    cluster.write_text(text)
    code, output = run(Layout().passing().write(tmp_path / "good.def"), lef, cluster=cluster)
    assert code == 1, output
    assert "count 'two' is not a positive number" in output
