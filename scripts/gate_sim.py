# ============================================================================
# gate_sim.py -- gate-level netlist reader and Icarus runs
# ============================================================================

import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = [
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v",
]
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"

# Cells without function, and without a model in the kit
PHYSICAL_ONLY = re.compile(r"bondpad_\w+$")

# Clock to output of every flip-flop in simulation, in ns
CLOCK_TO_Q = 0.1


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

class Models:

    def __init__(self):
        self.outputs = {"assign": ["X"]}
        self.inputs = {"assign": ["A"]}
        self.sequential = set()
        self.files = {}
        if "PDK_ROOT" not in os.environ:
            raise Failure("PDK_ROOT is not set")
        for path in CELL_MODELS + sorted(SRAM_MODELS.glob("*.v")):
            if not path.exists():
                raise Failure(f"cell model {path} not found")
            self.read(path)

    def read(self, path):
        text = path.read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            self.files[name] = path
            self.outputs[name] = self.ports("output", body)
            self.inputs[name] = self.ports("input", body)
            if re.search(r"\bihp_dff\w*\s*\(", body):
                self.sequential.add(name)

    @staticmethod
    def ports(direction, body):
        found = []
        pattern = rf"\b{direction}\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);"
        for declaration in re.finditer(pattern, body):
            found += [port.strip() for port in declaration.group(1).split(",") if port.strip()]
        return found

    # SRAM wrappers and the behavioural cores inside them
    def files_for(self, masters):
        needed = list(CELL_MODELS)
        pending = sorted(master for master in masters
                         if master in self.files and self.files[master].parent == SRAM_MODELS)
        while pending:
            path = self.files[pending.pop()]
            if path in needed:
                continue
            needed.append(path)
            for used in re.findall(r"^\s*(SRAM_\w+)\s", path.read_text(), re.M):
                if used not in self.files:
                    raise Failure(f"no model of {used}, used by {path.name}")
                pending.append(used)
        return needed


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Instance:

    def __init__(self, master, name, pins, index):
        self.master = master
        self.name = name
        self.pins = pins
        self.index = index


class Netlist:

    def __init__(self, path, models):
        self.path = Path(path)
        self.models = models
        text = self.path.read_text()
        self.statements = text.split(";")
        self.instances = []
        self.loads = {}
        self.driver = {}
        self.top = None
        for index, statement in enumerate(self.statements):
            self.parse(statement, index)

        unknown = sorted({inst.master for inst in self.instances if inst.master not in models.outputs})
        if unknown:
            raise Failure(f"no model for {', '.join(unknown)}")

        # Drivers and loads of every net
        for inst in self.instances:
            for pin, net in inst.pins.items():
                if pin in models.outputs[inst.master]:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def parse(self, statement, index):
        body = statement.strip()
        if not body or body.startswith(("input", "output", "inout", "wire", "endmodule")):
            return
        if body.startswith("module"):
            self.top = body.split()[1].split("(")[0]
            return
        if body.startswith("assign"):
            target, source = (side.strip() for side in body[len("assign"):].split("=", 1))
            self.instances.append(Instance("assign", target, {"A": source, "X": target}, index))
            return
        match = re.match(r"(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)\s*$", body, re.S)
        if not match:
            raise Failure(f"cannot read statement '{body[:80]}' in {self.path}")
        master, name, connections = match.groups()
        if PHYSICAL_ONLY.match(master):
            return
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
            if net.strip():
                pins[pin] = net.strip()
        self.instances.append(Instance(master, name, pins, index))

    # ------------------------------------------------------------------------
    # Copy for simulation
    # ------------------------------------------------------------------------

    # The kit's flip-flop models switch Q with no delay, so a flip-flop
    # behind more clock buffers than its neighbour takes the neighbour's new
    # value. Each flip-flop is wrapped with a small delay on its outputs.
    def write_simulation_copy(self, verilog, wrappers):
        # Netlist with the wrapped flip-flops
        statements = list(self.statements)
        used = set()
        for inst in self.instances:
            if inst.master in self.models.sequential:
                statements[inst.index] = statements[inst.index].replace(inst.master, "gatesim_" + inst.master, 1)
                used.add(inst.master)
        kept = [statement for statement in statements
                if not PHYSICAL_ONLY.match(statement.split()[0] if statement.split() else "")]
        Path(verilog).write_text(";".join(kept))

        # One wrapper for each flip-flop cell
        lines = ["`timescale 1ns / 10ps", ""]
        for master in sorted(used):
            inputs = self.models.inputs[master]
            outputs = self.models.outputs[master]
            lines.append(f"module gatesim_{master} ({', '.join(outputs + inputs)});")
            lines.append(f"  input {', '.join(inputs)};")
            lines.append(f"  output {', '.join(outputs)};")
            lines.append(f"  wire {', '.join(port + '_cell' for port in outputs)};")
            connections = [f".{port}({port})" for port in inputs] + [f".{port}({port}_cell)" for port in outputs]
            lines.append(f"  {master} u_cell ({', '.join(connections)});")
            for port in outputs:
                lines.append(f"  assign #{CLOCK_TO_Q} {port} = {port}_cell;")
            lines.append("endmodule")
            lines.append("")
        Path(wrappers).write_text("\n".join(lines))
        return sum(1 for inst in self.instances if inst.master in used)


# ----------------------------------------------------------------------------
# Cases and simulation
# ----------------------------------------------------------------------------

def apply_case(case, netlist, work):
    changed = Path(work) / ("case_" + Path(netlist).name)
    with open(changed, "w") as output:
        subprocess.run(["sed", "-f", str(case), str(netlist)], stdout=output, check=True)
    if Path(netlist).read_bytes() == changed.read_bytes():
        raise Failure(f"case {case} changes nothing in {netlist}")
    print(f"case {case} applied to a copy, {changed}")
    return changed


def simulate(netlist, models, testbench, top, work, plusargs, log_name, probe=None):
    work = Path(work)
    copy = work / "netlist_sim.v"
    wrappers = work / "flops_delayed.v"
    flops = netlist.write_simulation_copy(copy, wrappers)
    print(f"simulation copy {copy}, {flops} flip-flops with {CLOCK_TO_Q} ns clock to output")

    # Compile
    masters = {inst.master for inst in netlist.instances}
    program = work / f"{top}.vvp"
    compile_log = work / f"{log_name}_compile.log"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", str(program),
               str(testbench), str(copy), str(wrappers)] + [str(path) for path in models.files_for(masters)]
    if probe:
        command += ["-s", "gatesim_probe", str(probe)]
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        messages = [line for line in compile_log.read_text().splitlines() if "sorry: ifnone" not in line]
        print("\n".join(messages[:20]))
        raise Failure(f"iverilog stopped, see {compile_log}")

    # Run
    run_log = work / f"{log_name}.log"
    command = ["vvp", "-n", str(program.resolve())] + plusargs
    with open(run_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work)
    text = run_log.read_text()
    if result.returncode != 0:
        sys.stdout.write(text[-3000:])
        raise Failure(f"vvp stopped with code {result.returncode}, see {run_log}")
    return text
