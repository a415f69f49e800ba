#!/usr/bin/env python3
# ============================================================================
# scan_flush.py -- trace and flush the scan chains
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

CHAINS = 8
OUTPUTS = ["out_data[0]", "out_data[1]", "out_data[2]", "out_data[3]",
           "out_frame", "ctl_noise_on", "ctl_noise_high", "ctl_load"]
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$|assign$")
INVERTER = re.compile(r"sg13g2_inv_\w+$")
CLOCK_GATE = re.compile(r"sg13g2_\w*lgcp_\w+$")


def output_net(netlist, inst):
    return inst.pins.get(netlist.models.outputs[inst.master][0])


def pad_net(netlist, port):
    pads = [inst for inst in netlist.instances
            if inst.master.startswith("sg13g2_IOPadIn") and inst.pins.get("pad") == port]
    if len(pads) != 1:
        raise Failure(f"{len(pads)} input pads on {port}")
    return pads[0].pins["p2c"]


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

def scan_loads(netlist, net, invert):
    found = []
    pending = [(net, invert)]
    seen = set()
    while pending:
        net, invert = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in netlist.loads.get(net, []):
            if pin == "SCD":
                found.append((inst, invert))
            elif BUFFER.match(inst.master):
                pending.append((output_net(netlist, inst), invert))
            elif INVERTER.match(inst.master):
                pending.append((output_net(netlist, inst), not invert))
    return found


def trace(netlist, net):
    chain = []
    members = set()
    invert = False
    while True:
        found = scan_loads(netlist, net, invert)
        if not found:
            return chain, invert, None
        if len(found) > 1:
            names = ", ".join(inst.name for inst, _ in found[:3])
            return chain, invert, f"forks after {len(chain)} flip-flops into {names}"
        inst, invert = found[0]
        if inst.name in members:
            return chain, invert, f"loops back to {inst.name}"
        chain.append(inst)
        members.add(inst.name)
        net = inst.pins.get("Q")


def buffered(netlist, net):
    nets = {net}
    pending = [net]
    while pending:
        for inst, _ in netlist.loads.get(pending.pop(), []):
            if BUFFER.match(inst.master):
                out = output_net(netlist, inst)
                if out not in nets:
                    nets.add(out)
                    pending.append(out)
    return nets


# Clock pin back through buffers, inverters and clock gates to its pad
def clock_source(netlist, net, cache):
    if net in cache:
        return cache[net]
    start = net
    inverted = False
    while net in netlist.driver:
        inst, _ = netlist.driver[net]
        if inst.master.startswith("sg13g2_IOPadIn"):
            break
        if BUFFER.match(inst.master):
            net = inst.pins["A"]
        elif INVERTER.match(inst.master):
            net = inst.pins["A"]
            inverted = not inverted
        elif CLOCK_GATE.match(inst.master):
            net = inst.pins["CLK"]
        else:
            break
    driver = netlist.driver.get(net, (None, None))[0]
    port = driver.pins.get("pad") if driver and driver.master.startswith("sg13g2_IOPadIn") else "none"
    cache[start] = (port, inverted)
    return port, inverted


def stitch_lengths(path):
    lengths = {}
    for match in re.finditer(r"^CHAIN (\d+) length (\d+)", Path(path).read_text(), re.M):
        lengths[int(match.group(1))] = int(match.group(2))
    return lengths


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan chain flush at gate level")
    parser.add_argument("netlist", nargs="?",
                        default=os.environ.get("NETLIST", str(ROOT / "build/stages/6_final.v")))
    parser.add_argument("--case", help="sed script applied to a copy of the netlist")
    parser.add_argument("--work", default=str(ROOT / "build/gatesim/scan_flush"))
    parser.add_argument("--stitch-log", default=str(ROOT / "build/reports/5_2_scan_stitch.log"))
    args = parser.parse_args()

    start = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []

    netlist_path = Path(args.netlist)
    if not netlist_path.exists():
        raise Failure(f"netlist {netlist_path} not found")
    if args.case:
        netlist_path = apply_case(args.case, netlist_path, work)
    models = Models()
    netlist = Netlist(netlist_path, models)
    print(f"netlist {netlist_path}: {len(netlist.instances)} cells")

    # Structure
    enable = buffered(netlist, pad_net(netlist, "scan_en"))
    scan_flops = [inst for inst in netlist.instances
                  if inst.master in models.sequential and "SCD" in inst.pins]
    on_chain = set()
    chains = []
    clocks = {}
    for index in range(CHAINS):
        chain, invert, problem = trace(netlist, pad_net(netlist, f"rx_data[{index}]"))
        chains.append((chain, invert))
        on_chain.update(inst.name for inst in chain)
        if problem:
            failures.append(f"chain {index} {problem}")
        free = [inst.name for inst in chain if inst.pins.get("SCE") not in enable]
        if free:
            failures.append(f"chain {index}: {len(free)} scan enables not on scan_en, first {free[0]}")
        sources = {}
        for inst in chain:
            port, inverted = clock_source(netlist, inst.pins.get("CLK"), clocks)
            key = f"{port} falling" if inverted else port
            sources[key] = sources.get(key, 0) + 1
        domains = ", ".join(f"{key} {count}" for key, count in sorted(sources.items()))
        end = chain[-1].name if chain else "none"
        print(f"CHAIN {index} length {len(chain)} to {OUTPUTS[index]}{' inverted' if invert else ''}"
              f" clocks {domains or 'none'} end {end}")

    stray = [inst.name for inst in scan_flops if inst.name not in on_chain]
    if stray:
        failures.append(f"{len(stray)} scan flip-flops on no chain, first {stray[0]}")
    print(f"scan flip-flops {len(scan_flops)}, on the chains {len(on_chain)}")

    if Path(args.stitch_log).exists():
        stitched = stitch_lengths(args.stitch_log)
        for index, (chain, _) in enumerate(chains):
            if stitched.get(index) != len(chain):
                failures.append(f"chain {index} length {len(chain)}, stitched {stitched.get(index)}")
        print(f"lengths compared with {args.stitch_log}")
    else:
        failures.append(f"stitch log {args.stitch_log} not found, lengths not compared")

    # Flush, two passes of the longest chain
    longest = max(len(chain) for chain, _ in chains)
    cycles = 2 * longest + 16
    plusargs = [f"+cycles={cycles}"]
    for index, (chain, invert) in enumerate(chains):
        plusargs += [f"+length{index}={len(chain)}", f"+invert{index}={int(invert)}"]
    text = simulate(netlist, models, ROOT / "tb/scan_flush_tb.sv", "scan_flush_tb", work,
                    plusargs, "scan_flush")
    results = re.findall(r"^CHAIN (\d+) length (\d+) checked (\d+) errors (\d+) unknown (\d+) first (-?\d+)",
                         text, re.M)
    if len(results) != CHAINS or "FLUSH done" not in text:
        sys.stdout.write(text[-2000:])
        raise Failure("the flush did not finish")
    for index, length, checked, errors, unknown, first in results:
        print(f"FLUSH chain {index} on {OUTPUTS[int(index)]}: {checked} bits checked, {errors} wrong,"
              f" {unknown} unknown")
        if int(errors):
            failures.append(f"chain {index} shows {errors} of {checked} bits wrong on {OUTPUTS[int(index)]}"
                            f" ({unknown} unknown), first in cycle {first}")

    seconds = time.time() - start
    lengths = ", ".join(str(len(chain)) for chain, _ in chains)
    for failure in failures:
        print(f"error: {failure}")
    if failures:
        named = sorted({int(number) for failure in failures for number in re.findall(r"^chain (\d+)", failure)})
        subject = f"chain{'s' if len(named) > 1 else ''} {', '.join(map(str, named))}" if named else failures[0]
        print(f"FAIL scan flush: {subject}, {len(failures)} errors, lengths {lengths}, {seconds:.0f} s")
        return 1
    print(f"PASS scan flush: 8 chains of {lengths} flip-flops, {cycles} shift cycles, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL scan flush: {failure}")
        sys.exit(1)
