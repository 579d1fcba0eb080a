# ============================================================================
# gate_sim.py  Netlist simulation with the kit's cell models
# ============================================================================

import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
MACRO_MODELS = sorted((PROJECT / "macros").glob("*.sv"))
THRESHOLD_SUFFIXES = ("_R", "_L", "_SL")


class CheckError(Exception):
    pass


def make_variable(name):
    """A variable of the environment, else as the tool include defines it."""
    if name in os.environ:
        return os.environ[name]
    query = f"print-variable: ; @echo $({name})"
    result = subprocess.run(
        ["make", "-s", "--no-print-directory", "-C", str(PROJECT),
         "-f", "tools/tools.mk", f"--eval={query}", "print-variable"],
        capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"make could not give {name}: {result.stderr.strip()}")
    return result.stdout.strip()


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def cell_models(out_dir):
    """The kit's models, which name RVT cells only, with each module copied
    for LVT and SLVT. Primitives and directives stay single."""
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v"))
    if len(sources) < 5:
        raise CheckError(f"kit cell models not found in {kit}")
    block = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.S | re.M)
    target = Path(out_dir) / "cells.v"
    with open(target, "w") as out:
        for source in sources:
            text = source.read_text()
            position = 0
            for match in block.finditer(text):
                out.write(text[position:match.start()])
                for suffix in THRESHOLD_SUFFIXES:
                    out.write(match.group(0).replace("_ASAP7_75t_R", "_ASAP7_75t" + suffix, 1))
                    out.write("\n")
                position = match.end()
            out.write(text[position:])
    return target


def port_directions(paths):
    """Direction of every port of every module in the given model files."""
    directions = {}
    module = re.compile(r"^module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^endmodule", re.S | re.M)
    declaration = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.M)
    for path in paths:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for name, header, body in module.findall(text):
            pins = directions.setdefault(name, {})
            kind = None
            for item in header.split(","):
                words = re.sub(r"\[[^\]]*\]", " ", item).split()
                if words and words[0] in ("input", "output", "inout"):
                    kind = words[0]
                if words and kind:
                    pins[words[-1]] = kind
            for kind, names in declaration.findall(body):
                names = re.sub(r"\b(logic|wire|reg)\b|\[[^\]]*\]", " ", names)
                for pin in re.findall(r"\w+", names):
                    pins[pin] = kind
    return directions


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(rf"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


class Netlist:
    """Cells, their pins and nets of a flat structural netlist."""

    def __init__(self, path, directions):
        text = Path(path).read_text()
        if not re.search(r"^module\s+\w+", text, re.M):
            raise CheckError(f"{path} holds no module")
        self.text = text
        self.cells = {}
        self.ports = {}
        self.drivers = {}
        self.loads = {}
        for kind, high, low, name in PORT.findall(text):
            bits = [name] if not high else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            for bit in bits:
                self.ports[bit] = kind
                if kind == "input":
                    self.drivers[bit] = ("port", bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            if master not in directions:
                raise CheckError(f"cell {master} of {net_name(name)} has no model")
            pins = {}
            for pin, net in CONNECTION.findall(body):
                direction = directions[master].get(pin)
                if direction is None:
                    raise CheckError(f"{master} has no pin {pin}")
                if net.startswith("{"):
                    bits = [part for part in net[1:-1].split(",") if part.strip()]
                    bits = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
                else:
                    bits = [(pin, net)] if net else []
                for bit_pin, bit_net in bits:
                    bit_net = net_name(bit_net)
                    pins[bit_pin] = bit_net
                    if direction == "output":
                        self.drivers[bit_net] = (net_name(name), bit_pin)
                    else:
                        self.loads.setdefault(bit_net, []).append((net_name(name), bit_pin))
            self.cells[net_name(name)] = (master, pins)
        for target, source in ASSIGN.findall(text):
            target, source = net_name(target), net_name(source)
            self.cells[f"assign {target}"] = ("assign", {"A": source, "Y": target})
            self.drivers[target] = (f"assign {target}", "Y")
            self.loads.setdefault(source, []).append((f"assign {target}", "A"))

    def master(self, cell):
        return self.cells[cell][0]

    def pin_net(self, cell, pin):
        return self.cells[cell][1].get(pin)


def passes_through(master):
    """Inversion of a buffer-like cell, or None for any other cell."""
    if master == "assign" or re.match(r"(BUF|HB)", master):
        return 0
    if re.match(r"(INV|CKINV)", master):
        return 1
    return None


# ----------------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------------

def simulate(run_dir, files, top, plusargs, log_path):
    """Compiles and runs at once; returns the exit code and the output."""
    command = shlex.split(make_variable("SIMULATE"))
    if not command:
        raise CheckError("SIMULATE is empty")
    flags = shlex.split(make_variable("GATE_SIM_FLAGS"))
    # The simulator runs in run_dir, so every path it is given is absolute.
    run_dir = Path(run_dir).resolve()
    file_list = run_dir / "files.f"
    file_list.write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    full = command + flags + ["-f", str(file_list), "--top", top] + list(plusargs)
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in full) + "\n")
        log.flush()
        result = subprocess.run(full, cwd=run_dir, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode, Path(log_path).read_text()


def main_guard(main):
    """Every failure, a crash included, ends with a non-zero exit."""
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
    except Exception as error:  # a crash is a failure, never a pass
        print(f"FAIL: {type(error).__name__}: {error}")
        sys.exit(2)
