# ============================================================================
# gate_netlist.py : netlist reading, cell models and simulator runs
# ============================================================================

import re
import subprocess
import time
from pathlib import Path

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = {}

    def port_bits(self, direction):
        bits = []
        for name, (kind, msb, lsb) in self.ports.items():
            if kind == direction:
                bits += bit_names(name, msb, lsb)
        return bits


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def bit_names(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def expand(expression, module):
    """Bit names of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in expression[1:-1].split(","):
            bits += expand(part, module)
        return bits
    name = clean(expression)
    if name in module.widths and module.widths[name][0] is not None:
        return bit_names(name, *module.widths[name])
    return [name]


DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", re.S)
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def read_netlist(path, modules=None):
    """Structural Verilog as written by the layout tool: {name: Module}."""
    modules = {} if modules is None else modules
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    module = None
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if statement.startswith("module "):
            module = Module(statement.split()[1].split("(")[0])
            modules[module.name] = module
            continue
        if module is None:
            continue

        declaration = DECLARATION.match(statement)
        if declaration:
            kind, msb, lsb, names = declaration.groups()
            msb = None if msb is None else int(msb)
            lsb = None if lsb is None else int(lsb)
            for name in names.split(","):
                name = clean(name)
                module.widths[name] = (msb, lsb)
                if kind != "wire":
                    module.ports[name] = (kind, msb, lsb)
            continue

        if statement.startswith("assign "):
            target, source = statement[len("assign "):].split("=", 1)
            for target_bit, source_bit in zip(expand(target, module), expand(source, module)):
                module.assigns[target_bit] = source_bit
            continue

        found = INSTANCE.match(statement)
        if not found:
            raise ValueError(f"{path}: cannot read statement '{statement[:80]}'")
        cell, name, body = found.groups()
        pins = {pin: expand(expression, module) for pin, expression in CONNECTION.findall(body)}
        module.instances.append(Instance(cell, clean(name), pins))
    return modules


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def cell_base(cell):
    return VT_SUFFIX.sub("", cell)


def model_files(model_dir):
    """The kit's typical-corner models and its empty physical cells."""
    model_dir = Path(model_dir)
    files = sorted(model_dir.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    files.append(model_dir / "empty.v")
    missing = [str(file) for file in files if not file.exists()]
    if missing or len(files) < 6:
        raise FileNotFoundError(f"cell models missing in {model_dir}: {missing}")
    return files


def output_pins(files):
    """{cell base name: set of output pins}, from the model sources."""
    outputs = {}
    for file in files:
        text = Path(file).read_text()
        for body in re.findall(r"^module\s+(.*?)^endmodule", text, re.S | re.M):
            name = cell_base(body.split()[0].split("(")[0])
            pins = set()
            for group in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
                pins.update(pin.strip() for pin in group.split(","))
            outputs[name] = pins
    return outputs


def prepare_models(model_dir, work):
    """The kit ships regular threshold models only. The low and super-low
    threshold cells share their function, so their models are copies with
    the cell names changed. The user primitives stay in the original files."""
    files = model_files(model_dir)
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    copies = []
    for vt in ("L", "SL"):
        parts = ["`timescale 1ns / 10ps\n"]
        for file in files:
            text = Path(file).read_text()
            for body in re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
                parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", body) + "\n")
        copy = work / f"cells_{vt}.v"
        copy.write_text("".join(parts))
        copies.append(copy)
    return files, copies


# ----------------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------------

def write_file_list(path, libraries, sources, defines):
    lines = [f"+define+{name}={value}" for name, value in defines.items()]
    lines += [f"-v {Path(file).resolve()}" for file in libraries]
    lines += [str(Path(file).resolve()) for file in sources]
    Path(path).write_text("\n".join(lines) + "\n")


def simulate(template, top, file_list, plusargs, log):
    """Runs the shell command that make hands over, with {top}, {files} and
    {args} filled in. Returns the exit code, the log text and the seconds
    taken."""
    arguments = " ".join(plusargs)
    command = template.replace("{top}", top).replace("{files}", str(file_list)).replace("{args}", arguments)
    if "{args}" not in template:
        command += " " + arguments
    start = time.time()
    with open(log, "w") as handle:
        handle.write(command + "\n")
        handle.flush()
        result = subprocess.run(command, shell=True, executable="/bin/bash", stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode, Path(log).read_text(), time.time() - start
