#!/usr/bin/env python3
# ============================================================================
# reset_x.py -- four-state reset simulation of the netlist
# ============================================================================

import argparse
import os
import re
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_sim import ROOT, Failure, Models, Netlist, apply_case, simulate

OUTPUTS = 12
BACKSLASH = "\\"

# Minimum rst_n low time of the specification
RESET_NS = 400.0

# 10 us holds 1,333 clk cycles and 100 spi_sclk periods, so every state of
# a free-running count of up to 10 bits is sampled
WINDOW_NS = 10000.0


# Flip-flops still unknown when the window closes, for the record
def write_probe(netlist, models, path):
    lines = ["`timescale 1ns / 10ps", "", "module gatesim_probe;", "", "  integer count = 0;", "",
             "  initial begin", "    @(reset_x_tb.window_end);"]
    for inst in netlist.instances:
        if inst.master in models.sequential:
            port = models.outputs[inst.master][0]
            lines.append(f"    if ($isunknown(reset_x_tb.dut.{inst.name} .{port}_cell)) begin")
            lines.append("      count = count + 1;")
            lines.append(f'      $display("UNKNOWN %s", "{inst.name.lstrip(BACKSLASH)}");')
            lines.append("    end")
    lines += ['    $display("UNKNOWN flip-flops %0d", count);', "  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Unknown outputs after reset, gate level")
    parser.add_argument("netlist", nargs="?",
                        default=os.environ.get("NETLIST", str(ROOT / "build/stages/6_final.v")))
    parser.add_argument("--case", help="sed script applied to a copy of the netlist")
    parser.add_argument("--work", default=str(ROOT / "build/gatesim/reset_x"))
    args = parser.parse_args()

    start = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    netlist_path = Path(args.netlist)
    if not netlist_path.exists():
        raise Failure(f"netlist {netlist_path} not found")
    if args.case:
        netlist_path = apply_case(args.case, netlist_path, work)
    models = Models()
    netlist = Netlist(netlist_path, models)
    print(f"netlist {netlist_path}: {len(netlist.instances)} cells")
    flops = [inst for inst in netlist.instances if inst.master in models.sequential]

    plusargs = [f"+reset_ns={RESET_NS}", f"+window_ns={WINDOW_NS}"]
    probe = work / "unknown_probe.v"
    write_probe(netlist, models, probe)
    text = simulate(netlist, models, ROOT / "tb/reset_x_tb.sv", "reset_x_tb", work, plusargs, "reset_x", probe)
    results = re.findall(r"^OUTPUT (\S+) known (-?[\d.]+) errors (\d+) first (-?[\d.]+)", text, re.M)
    done = re.search(r"^RESET done, low ([\d.]+) ns, window ([\d.]+) ns, (\d+) samples", text, re.M)
    if len(results) != OUTPUTS or not done:
        sys.stdout.write(text[-2000:])
        raise Failure("the simulation did not finish")

    failures = []
    for name, known, errors, first in results:
        state = f"known from {float(known):.1f} ns" if float(known) >= 0 else "unknown at the end"
        print(f"RESET {name:15s} {state}, {errors} unknown samples")
        if int(errors):
            failures.append(f"{name} unknown in {errors} samples from {float(first):.1f} ns")
    low, window, samples = done.groups()
    print(f"rst_n low for {float(low):.1f} ns, then {samples} samples in {float(window) / 1000:.1f} us")
    unknown = re.search(r"^UNKNOWN flip-flops (\d+)", text, re.M)
    if not unknown:
        raise Failure("no count of unknown flip-flops")
    print(f"flip-flops still unknown at the end: {unknown.group(1)} of {len(flops)}")
    registers = {}
    for name in re.findall(r"^UNKNOWN (\S+)$", text, re.M):
        register = re.sub(r"\[\d+\](\$\w+)?$|\$\w+$", "", name)
        registers[register] = registers.get(register, 0) + 1
    for register, count in sorted(registers.items()):
        print(f"  {register} ({count} bit{'s' if count > 1 else ''})")

    seconds = time.time() - start
    for failure in failures:
        print(f"error: {failure}")
    if failures:
        named = ", ".join(failure.split()[0] for failure in failures)
        print(f"FAIL reset X: {named} unknown after reset, {seconds:.0f} s")
        return 1
    print(f"PASS reset X: {OUTPUTS} outputs known in {samples} samples over {float(window) / 1000:.0f} us"
          f" after a {float(low):.0f} ns reset, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL reset X: {failure}")
        sys.exit(1)
