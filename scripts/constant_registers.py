#!/usr/bin/env python3
"""Registers of the RTL that can only ever load a constant.

usage: scripts/constant_registers.py WORK NAME...

Reads the design's RTL in Yosys (read_slang, macros as black boxes),
flattens it, and lists every register bit whose next state is a constant,
so that Yosys's opt_dff replaces it by that constant: with no reset and no
initial value, such a register differs from its constant only before its
first load. Each NAME (a flattened register bit, such as
u_osb.read_zero[0]) must be among them; the check fails if one is not, if a
name matches no register bit, or if Yosys fails.
"""
import json
import re
import subprocess
import sys
from pathlib import Path

REGISTER_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe",
                  "$aldff", "$aldffe", "$dffsr", "$dffsre"}


def register_bits(module):
    """Map every name of a register output bit ('name[index]') to the bit."""
    bit_names = {}
    for name, net in module["netnames"].items():
        if name.startswith("$"):
            continue
        offset = net.get("offset", 0)
        bits = net["bits"]
        for index, bit in enumerate(bits):
            label = name if len(bits) == 1 else f"{name}[{index + offset}]"
            bit_names.setdefault(bit, []).append(label)
    registers = {}
    for cell in module["cells"].values():
        if cell["type"] in REGISTER_TYPES:
            for bit in cell["connections"]["Q"]:
                for label in bit_names.get(bit, []):
                    registers[label] = bit
    return registers


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    work = Path(sys.argv[1])
    names = sys.argv[2:]
    work.mkdir(parents=True, exist_ok=True)
    design = json.load(open("design.json"))
    macros = " ".join(str(path) for path in sorted(Path("macros").glob("*.sv")))
    blackboxes = " ".join(f"--blackboxed-module {path.stem}" for path in sorted(Path("macros").glob("*.sv")))
    script = work / "constant_registers.ys"
    script.write_text(f"""read_slang {' '.join(design['files'])} {macros} tb/unit/ICGx1_ASAP7_75t_R.sv --top {design['top']} {blackboxes} --blackboxed-module ICGx1_ASAP7_75t_R
hierarchy -top {design['top']}
proc
flatten
opt_clean
write_json {work}/before.json
opt -full
opt_clean
write_json {work}/after.json
""")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), "-s", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        sys.exit("CONSTANT REGISTERS FAIL: yosys failed")
    before = json.load(open(work / "before.json"))["modules"][design["top"]]
    after = json.load(open(work / "after.json"))["modules"][design["top"]]
    registers = register_bits(before)
    # After optimisation a register bit that became a constant shows as "0"/"1"
    after_bits = {}
    for name, net in after["netnames"].items():
        offset = net.get("offset", 0)
        bits = net["bits"]
        for index, bit in enumerate(bits):
            after_bits[name if len(bits) == 1 else f"{name}[{index + offset}]"] = bit
    constant = sorted(name for name in registers if after_bits.get(name) in ("0", "1"))
    # Each register once, under its shortest name, in the listing
    shown = {}
    for name in constant:
        bit = registers[name]
        if bit not in shown or len(name) < len(shown[bit]):
            shown[bit] = name
    print(f"{len(set(registers.values()))} register bits in the RTL, {len(shown)} load only a constant:")
    for name in sorted(shown.values()):
        print(f"  {name} = {after_bits[name]}")
    failed = []
    for name in names:
        if name not in registers:
            failed.append(f"{name}: no such register bit")
        elif name not in constant:
            failed.append(f"{name}: not a constant")
    for line in failed:
        print("  miss", line)
    print("CONSTANT REGISTERS " + ("FAIL" if failed else "PASS") + f": {len(names) - len(failed)} of {len(names)} named bits are constants")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
