#!/usr/bin/env python3
# Stuck-bit runs of the netlist memory test

import argparse
import re
import sys
from pathlib import Path

from swap_model import swap

# SRAMs in the order of the fail map, each with the instance path of its wrapper
SRAMS = [(f"D{lane}", f"u_core.u_delay.g_lane[{lane}].u_lane.u_ram.") for lane in range(4)] + \
    [(f"L{sum_index}", f"u_core.u_line.g_sum[{sum_index}].u_ram.") for sum_index in range(4)] + \
    [("C0", "u_core.u_law.u_element_ram."), ("C1", "u_core.u_law.u_line_ram."), ("O0", "u_core.u_obuf.u_ram.")]
SRAM_NAMES = [name for name, _ in SRAMS]

# The kit's SRAM macros all carry this prefix
MACRO_PREFIX = "RM_IHPSG13_"

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def port_shape(text, port):
    """Give the width of a port as a Verilog model declares it, or None if it has no such port."""
    match = re.search(rf"\b(?:input|output)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):0\]\s*)?{port}\b", text)
    if not match:
        return None
    return int(match.group(1)) + 1 if match.group(1) else 1


def model_type(text):
    """Describe a model by its ports: ports, words and bits."""
    address_bits = port_shape(text, "A_ADDR")
    data_bits = port_shape(text, "A_DIN")
    if address_bits is None or data_bits is None:
        return None
    ports = 2 if port_shape(text, "B_ADDR") is not None else 1
    return ports, 2 ** address_bits, data_bits


def type_name(shape):
    ports, words, bits = shape
    return f"{ports}P {words}x{bits}"


def main():
    parser = argparse.ArgumentParser(description="Find the SRAMs of a flat netlist and write its stuck-bit runs.")
    parser.add_argument("netlist", help="flat Verilog netlist of the chip")
    parser.add_argument("--kit", required=True, help="folder of the kit's SRAM Verilog models")
    parser.add_argument("--models", required=True, help="folder of the stuck-bit models")
    parser.add_argument("--srams", nargs="+", required=True, help="SRAMs to get a stuck bit, such as D2 L1 O0")
    parser.add_argument("--expect", nargs="*", default=[], metavar="LETTER=MACRO",
                        help="macro that every SRAM whose name starts with LETTER must use")
    parser.add_argument("--output", required=True, help="folder for the netlist copies and the run list")
    args = parser.parse_args()

    errors = []
    run_list = Path(args.output) / "runs.txt"
    run_list.unlink(missing_ok=True)

    def error(message):
        errors.append(message)
        print(f"mbist faults: ERROR: {message}")

    try:
        text = Path(args.netlist).read_text()
    except OSError as problem:
        print(f"mbist faults: ERROR: {problem}")
        return 2

    # Find the SRAM instances, which a flat netlist names by their full paths
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        error(f"{args.netlist} holds {len(modules)} modules, expected one flat module")
    macros = []
    for master, instance in INSTANCE.findall(text):
        if master.startswith(MACRO_PREFIX):
            macros.append((instance.lstrip("\\"), master))
    print(f"mbist faults: {len(macros)} SRAM macros in {args.netlist}")

    # Read each macro type's shape from the kit
    shapes = {}
    for master in sorted({master for _, master in macros}):
        kit_model = Path(args.kit) / f"{master}.v"
        if not kit_model.is_file():
            error(f"macro type {master} is not in the kit ({kit_model} is missing)")
            continue
        shape = model_type(kit_model.read_text())
        if shape is None:
            error(f"no address or data port found in {kit_model}")
            continue
        shapes[master] = shape

    # Place every macro in the fail map
    by_sram = {name: [] for name in SRAM_NAMES}
    for instance, master in macros:
        owners = [name for name, path in SRAMS if instance.startswith(path)]
        if not owners:
            error(f"SRAM macro {instance} ({master}) lies in no SRAM of the fail map")
            continue
        by_sram[owners[0]].append((instance, master))
    for bit, name in enumerate(SRAM_NAMES):
        found = by_sram[name]
        if not found:
            error(f"no SRAM macro found for {name} (fail bit {bit})")
            continue
        for instance, master in found:
            shape = type_name(shapes[master]) if master in shapes else "unknown"
            print(f"mbist faults: {name} (fail bit {bit}): {instance}, {master} ({shape})")

    # Hold the SRAMs to their expected macros
    for expectation in args.expect:
        letter, _, master = expectation.partition("=")
        named = [name for name in SRAM_NAMES if name.startswith(letter)]
        if not letter or not master or not named:
            error(f"cannot read the expectation {expectation}, which must be LETTER=MACRO")
            continue
        for name in named:
            for instance, found in by_sram[name]:
                if found != master:
                    error(f"{name} uses {found} at {instance}, expected {master}")

    # Find the stuck-bit model of each macro type, and hold its ports to the type's
    models = {}
    for master, shape in shapes.items():
        ports, words, bits = shape
        model = f"stuck_bit_sram_{ports}p_{words}x{bits}"
        model_file = Path(args.models) / f"{model}.sv"
        if not model_file.is_file():
            error(f"no stuck-bit model for {master}: {model_file} is missing")
            continue
        model_text = model_file.read_text()
        if not re.search(rf"^\s*module\s+{model}\b", model_text, re.M):
            error(f"{model_file} does not define the module {model}")
            continue
        model_shape = model_type(model_text)
        if model_shape != shape:
            found = type_name(model_shape) if model_shape else "no address or data port"
            error(f"{model_file} has the ports of a {found} SRAM, but {master} is {type_name(shape)}")
            continue
        models[master] = model
        print(f"mbist faults: {master} takes the stuck-bit model {model}")

    # Plan one run for each macro of the chosen SRAMs
    runs = []
    for name in args.srams:
        if name not in SRAM_NAMES:
            error(f"{name} is not an SRAM of the fail map ({' '.join(SRAM_NAMES)})")
            continue
        for instance, master in by_sram[name]:
            if master in models:
                runs.append((SRAM_NAMES.index(name), name, instance, master, models[master]))
    if not runs:
        error("no stuck-bit run can be made")

    # Every macro type needs a stuck bit in at least one of its instances
    for master in sorted(shapes):
        if not any(run[3] == master for run in runs):
            error(f"no stuck-bit run covers {master}; choose an SRAM of that type")

    if errors:
        print(f"mbist faults: FAIL: {len(errors)} errors, no stuck-bit run written")
        return 1

    # Write a netlist copy for each run, and the run list
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    lines = []
    for number, (bit, name, instance, master, model) in enumerate(runs):
        copy = output / f"fault_{number}_{name}.v"
        swapped, _ = swap(text, instance, model)
        copy.write_text(swapped)
        lines.append(f"{bit} {model} {copy} {instance}")
        print(f"mbist faults: run {number}: {name} (fail bit {bit}), {instance} as {model}")
    run_list.write_text("\n".join(lines) + "\n")
    print(f"mbist faults: {len(runs)} stuck-bit runs listed in {run_list}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
