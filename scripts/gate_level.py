"""Routed netlists, cell models and simulator runs shared by the gate-level checks."""

import os
import re
import shlex
import signal
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path


class CheckError(Exception):
    pass


def need_file(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    return path


# Netlist statements
@dataclass
class Instance:
    cell: str
    name: str
    pins: dict
    start: int
    end: int


@dataclass
class Netlist:
    path: Path
    text: str
    module: str
    ports: dict
    instances: list = field(default_factory=list)


PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", re.M)
INSTANCE_START = re.compile(r"^ (?!wire\b|input\b|output\b|inout\b|assign\b|endmodule\b)([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")


def read_netlist(path, module):
    text = need_file(path).read_text()
    header = re.search(r"^module\s+(\S+)\s*\(", text, re.M)
    if header is None or header.group(1) != module:
        raise CheckError(f"{path} does not start with module {module}")
    if len(re.findall(r"^module\s", text, re.M)) != 1:
        raise CheckError(f"{path} holds more than one module")
    body_end = text.index("endmodule")
    ports = {}
    for direction, high, low, name in PORT_LINE.findall(text[:body_end]):
        width = abs(int(high) - int(low)) + 1 if high else 1
        ports[name] = (direction, width)
    netlist = Netlist(Path(path), text, module, ports)
    for match in INSTANCE_START.finditer(text, 0, body_end):
        end = text.index(";", match.end())
        pins = {}
        for pin, net in PIN.findall(text[match.end() - 1:end]):
            pins[pin] = net.strip()
        netlist.instances.append(Instance(match.group(1), match.group(2).strip(), pins, match.start(), end))
    if not netlist.instances:
        raise CheckError(f"{path} holds no cell")
    return netlist


def netlist_name(report_name):
    # the layout's reports escape brackets; the netlist writes the name as an escaped identifier
    plain = report_name.replace("\\[", "[").replace("\\]", "]")
    return plain if re.fullmatch(r"[A-Za-z_]\w*", plain) else "\\" + plain


def replace_pin(netlist, instance, pin, net):
    # the new text of a netlist in which one pin of one instance joins another net
    statement = netlist.text[instance.start:instance.end]
    pattern = re.compile(r"\." + pin + r"\(\s*(\\\S+\s|[^()]*?)\s*\)")
    if len(pattern.findall(statement)) != 1:
        raise CheckError(f"{instance.name} has no single pin {pin}")
    statement = pattern.sub(lambda _: f".{pin}({net} )", statement)
    return netlist.text[:instance.start] + statement + netlist.text[instance.end:]


# Cell models of the kit, which holds the RVT flavour alone
MODULE_HEADER = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;", re.M)
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def kit_cells(model_files):
    cells = {}
    for path in model_files:
        text = need_file(path).read_text()
        for match in MODULE_HEADER.finditer(text):
            body = text[match.end():text.index("endmodule", match.end())]
            directions = {}
            for direction, names in DIRECTION.findall(body):
                for name in names.split(","):
                    directions[name.strip()] = direction
            ports = [name.strip() for name in match.group(2).split(",") if name.strip()]
            cells[match.group(1)] = {port: directions.get(port, "input") for port in ports}
    if not cells:
        raise CheckError("the cell models hold no module")
    return cells


def flavour_wrappers(netlists, cells, own_modules, path):
    """Writes a model of each LVT or SLVT cell that the netlists use as its RVT twin."""
    used = set()
    for netlist in netlists:
        used.update(instance.cell for instance in netlist.instances)
    lines = ["// LVT and SLVT cells simulated as their RVT twins", ""]
    for cell in sorted(used):
        if cell in cells or cell in own_modules:
            continue
        twin = re.sub(r"_(L|SL)$", "_R", cell)
        if twin == cell or twin not in cells:
            raise CheckError(f"no model for cell {cell}")
        ports = cells[twin]
        lines.append(f"module {cell} ({', '.join(ports)});")
        for port, direction in ports.items():
            lines.append(f"  {direction} {port};")
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"  {twin} twin ({connections});")
        lines.append("endmodule")
        lines.append("")
    Path(path).write_text("\n".join(lines))
    return path


def output_pins(cells, cell):
    ports = cells.get(cell) or cells.get(re.sub(r"_(L|SL)$", "_R", cell), {})
    return {port for port, direction in ports.items() if direction == "output"}


def flop_behind_output(netlist, cells, port):
    """The flop that drives an output port, through port buffers and inverters."""
    drivers = {}
    for instance in netlist.instances:
        for pin in output_pins(cells, instance.cell):
            if pin in instance.pins:
                drivers[instance.pins[pin]] = instance
    net = port
    for _ in range(16):
        instance = drivers.get(net)
        if instance is None:
            raise CheckError(f"no cell drives {net} on the way to output {port}")
        if instance.cell.startswith("SDFH"):
            return instance
        if not re.match(r"(BUF|HB|INV)", instance.cell):
            raise CheckError(f"output {port} comes from {instance.cell} {instance.name}, not from a flop")
        net = instance.pins["A"]
    raise CheckError(f"output {port} is more than 16 cells from a flop")


# Simulator runs
def write_file_list(path, files, top_files):
    lines = [f"-v {file}" for file in files] + [str(file) for file in top_files]
    Path(path).write_text("\n".join(lines) + "\n")
    return path


def run_simulation(command, file_list, top, plusargs, log_path, timeout):
    """Runs the simulator, keeps its output in a log, and returns its lines and the seconds taken."""
    words = shlex.split(command)
    if not words:
        raise CheckError("no simulator command")
    words += ["-f", str(file_list), "--top", top] + [f"+{name}={value}" for name, value in plusargs.items()]
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in words) + "\n")
        log.flush()
        try:
            process = subprocess.Popen(words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       start_new_session=True)
        except OSError as error:
            raise CheckError(f"the simulator does not start: {error}")
        try:
            output, _ = process.communicate(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.communicate()
            raise CheckError(f"the simulation ran past {timeout} s (log {log_path})")
        log.write(output)
    seconds = time.monotonic() - start
    if process.returncode != 0:
        tail = "\n".join(output.splitlines()[-15:])
        raise CheckError(f"the simulation ended with status {process.returncode} (log {log_path}):\n{tail}")
    return output.splitlines(), seconds


def quiet_patterns(patterns):
    return [re.compile(pattern) for pattern in patterns]


def unexpected_line(line, patterns):
    return line.strip() and not any(pattern.search(line) for pattern in patterns)


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)
