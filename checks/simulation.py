import pathlib
import re
import shlex
import subprocess
import time

from netlist import NetlistError, read_cell_pins

# The kit ships simulation models for RVT cells only. The LVT and SLVT cells
# behave alike, so each gets a wrapper around its RVT twin. The kit files are
# read in place and never copied.
FLAVOURS = ("L", "SL")
EMPTY_MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*;", re.M)


class SimulationError(Exception):
    pass


def model_files(model_dir):
    files = sorted(pathlib.Path(model_dir).glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        raise SimulationError(f"no RVT cell models in {model_dir}")
    return files


def write_wrappers(model_dir, output):
    try:
        cells = read_cell_pins(model_files(model_dir))
    except NetlistError as error:
        raise SimulationError(str(error)) from error
    lines = ["`timescale 1ns/10ps", ""]

    # Tap, filler and decap cells of every flavour become empty modules.
    empty = pathlib.Path(model_dir) / "empty.v"
    if not empty.is_file():
        raise SimulationError(f"no {empty}")
    for base in sorted(set(EMPTY_MODULE.findall(empty.read_text()))):
        for flavour in ("R",) + FLAVOURS:
            lines.extend([f"module {base}_ASAP7_75t_{flavour};", "endmodule", ""])

    for base, (order, pins) in sorted(cells.items()):
        connections = ", ".join(f".{name}({name})" for name in order)
        for flavour in FLAVOURS:
            lines.append(f"module {base}_ASAP7_75t_{flavour} ({', '.join(order)});")
            lines.extend(f"  {pins[name]} {name};" for name in order)
            lines.append(f"  {base}_ASAP7_75t_R twin ({connections});")
            lines.append("endmodule")
            lines.append("")
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines))
    return cells


def cell_library(model_dir, work):
    """The kit's RVT models and the wrappers for the other flavours."""
    wrappers = work / "cell_flavours.v"
    write_wrappers(model_dir, wrappers)
    return model_files(model_dir) + [wrappers]


def run(template, files, top, plusargs, work, name, timeout):
    """Runs the simulator command of the make rules on a file list and keeps its log."""
    for path in files:
        if not pathlib.Path(path).is_file():
            raise SimulationError(f"missing source {path}")
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / f"{name}.f"
    file_list.write_text("".join(f"{pathlib.Path(path).resolve()}\n" for path in files))
    log = work / f"{name}.log"
    command = shlex.split(template.format(files=file_list, top=top, args=" ".join(plusargs)))
    start = time.monotonic()
    with log.open("w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError as error:
            raise SimulationError(f"cannot start the simulator: {error}") from error
        except subprocess.TimeoutExpired as error:
            raise SimulationError(f"{name}: no end after {timeout} s, see {log}") from error
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace")
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-15:])
        raise SimulationError(f"{name}: the simulator exited with {result.returncode}, see {log}\n{tail}")
    return text, seconds
