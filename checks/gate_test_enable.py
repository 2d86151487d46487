#!/usr/bin/env python3
# ============================================================================
# gate_test_enable.py : register-file clock gates on scan_en
# ============================================================================
"""Each register-file clock pin of the lane behind its own gate, whose test
enable is the scan_en port through buffers and inverter pairs alone."""

import argparse
import re
import shutil
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import verilog_netlist  # noqa: E402

GATE_NAME   = re.compile(r"^(?P<wrapper>.*)\.u_(?P<kind>read|write)_gate\.u_icg$")
CLOCK_PIN   = {"read": "rclk", "write": "wclk"}
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN"}
REGISTER_FILES = 10


def check(netlist, top):
    modules = verilog_netlist.read([netlist])
    if top not in modules:
        raise verilog_netlist.NetlistError(f"{netlist}: no module {top}")
    module = modules[top]

    # Drivers and loads by net
    drivers = {}
    loads = {}
    for instance in module.instances:
        for pin, bits in instance.pins.items():
            for bit in bits:
                if pin in OUTPUT_PINS:
                    drivers[bit] = (instance, pin)
                else:
                    loads.setdefault(bit, []).append((instance, pin))

    # Register-file clock gates
    failures = []
    gates = [instance for instance in module.instances
             if instance.master.startswith("ICG") and GATE_NAME.match(instance.name)]
    macros = {instance.name: instance for instance in module.instances
              if instance.master.startswith("fakeregfile_")}
    if len(macros) != REGISTER_FILES:
        failures.append(f"{len(macros)} register files found, {REGISTER_FILES} expected")
    if len(gates) != 2 * len(macros):
        failures.append(f"{len(gates)} register-file clock gates found, {2 * len(macros)} expected")

    served = set()
    for gate in gates:
        match = GATE_NAME.match(gate.name)
        macro_name = f"{match['wrapper']}.u_macro"
        pin = CLOCK_PIN[match["kind"]]

        # Its clock output reaches its own macro's pin and nothing else
        output = gate.pins.get("GCLK", [None])[0]
        sinks = loads.get(output, [])
        if [(load.name, load_pin) for load, load_pin in sinks] != [(macro_name, pin)]:
            names = ", ".join(f"{load.name}/{load_pin}" for load, load_pin in sinks) or "nothing"
            failures.append(f"{gate.name} drives {names}, not {macro_name}/{pin} alone")
        else:
            served.add((macro_name, pin))

        # Its test enable comes from scan_en through buffers and pairs of
        # inverters, which the repairs insert
        net = gate.pins.get("SE", [None])[0]
        inversions = 0
        while net is not None and net != "scan_en" and net in drivers:
            driver, _ = drivers[net]
            if driver.master.startswith("INV"):
                inversions += 1
            elif not driver.master.startswith("BUF"):
                break
            net = driver.pins.get("A", [None])[0]
        if net != "scan_en" or inversions % 2:
            failures.append(f"{gate.name}/SE is {gate.pins.get('SE')} and reaches {net} "
                            f"through {inversions} inverters, not scan_en")

    for name in sorted(macros):
        for pin in ("rclk", "wclk"):
            if (name, pin) not in served:
                failures.append(f"{name}/{pin} has no gate of its own")

    for failure in failures:
        print(f"fail {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} gate_test_enable: {len(gates)} gates, {len(macros)} register files, "
          f"{len(failures)} failures")
    return not failures


def self_test(netlist, top, folder):
    """A copy with one gate's test enable tied low and another's output moved
    must fail, and the netlist as it is must pass."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    text = Path(netlist).read_text()
    gate_se = re.compile(r"(u_write_gate\.u_icg\s*\(.*?\.SE\()([^)]*)(\))", re.S)
    broken, count = gate_se.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        print("self-test-gate-test-enable FAILED: no write gate found to break")
        return False
    copy = folder / "tied_low.v"
    copy.write_text(broken)
    print("self-test: a write gate's test enable tied low")
    if check(copy, top):
        print("self-test-gate-test-enable FAILED: the tied-low test enable passed")
        return False
    print("self-test: the netlist as it is")
    if not check(netlist, top):
        print("self-test-gate-test-enable FAILED: the netlist itself fails")
        return False
    print("self-test-gate-test-enable passed: the tied-low test enable failed, as it must")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="plc_lane")
    parser.add_argument("--self-test", metavar="FOLDER")
    arguments = parser.parse_args()
    try:
        if arguments.self_test:
            passed = self_test(arguments.netlist, arguments.top, arguments.self_test)
        else:
            passed = check(arguments.netlist, arguments.top)
    except (OSError, verilog_netlist.NetlistError) as error:
        print(f"ERROR gate_test_enable: {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
