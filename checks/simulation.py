# Simulation helpers for the checks

import os
import re
import subprocess
import sys
import time


class CheckFailure(Exception):
    pass


def kit_path(*parts):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckFailure("PDK_ROOT is not set")
    path = os.path.join(root, "sky130A", "libs.ref", *parts)
    if not os.path.isfile(path):
        raise CheckFailure(f"{path} is missing")
    return path


def cell_models():
    return [kit_path("sky130_fd_sc_hd", "verilog", "primitives.v"),
            kit_path("sky130_fd_sc_hd", "verilog", "sky130_fd_sc_hd.v")]


SRAM_MASTERS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"]


def sram_models(out_dir):
    # The kit's models read mem in $display before they declare it, which Icarus rejects, so the declaration
    # moves up to the parameters. VERBOSE is cleared to keep the log to the check's own lines.
    os.makedirs(out_dir, exist_ok=True)
    paths = []
    for master in SRAM_MASTERS:
        source = kit_path("sky130_sram_macros", "verilog", f"{master}.v")
        text = open(source).read()
        declaration = re.search(r"^reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", text, re.M)
        anchor = re.search(r"^\s*parameter T_HOLD = .*\n", text, re.M)
        verbose = re.search(r"parameter VERBOSE = 1 ;", text)
        if not (declaration and anchor and verbose):
            raise CheckFailure(f"{source} no longer has the lines that the run-time copy changes")
        text = text[:declaration.start()] + text[declaration.end():]
        text = text.replace(anchor.group(0), anchor.group(0) + declaration.group(0), 1)
        text = text.replace(verbose.group(0), "parameter VERBOSE = 0 ;")
        path = os.path.join(out_dir, f"{master}.v")
        with open(path, "w") as handle:
            handle.write(text)
        paths.append(path)
    return paths


def rtl_files(root="."):
    import json
    design = json.load(open(os.path.join(root, "design.json")))
    files = [os.path.join(root, name) for name in design["files"]]
    for name in files:
        if not os.path.isfile(name):
            raise CheckFailure(f"{name} is missing")
    return files


def run(command, log_path, timeout, prefix):
    started = time.time()
    print(f"{prefix}: {' '.join(command[:3])} ... ({len(command)} arguments)", flush=True)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except FileNotFoundError:
        raise CheckFailure(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        open(log_path, "w").write(output)
        raise CheckFailure(f"{os.path.basename(command[0])} timed out after {timeout} s")
    with open(log_path, "w") as handle:
        handle.write(result.stdout)
    print(f"{prefix}: {os.path.basename(command[0])} finished in {time.time() - started:.1f} s, log {log_path}",
          flush=True)
    if result.returncode:
        tail = "\n".join(result.stdout.splitlines()[-15:])
        print(tail)
        raise CheckFailure(f"{os.path.basename(command[0])} exited with {result.returncode}")
    return result.stdout


def verdict(name, body):
    try:
        body()
    except CheckFailure as failure:
        print(f"CHECK {name} FAIL: {failure}", flush=True)
        sys.exit(1)
    except Exception as error:
        print(f"CHECK {name} FAIL: {type(error).__name__}: {error}", flush=True)
        sys.exit(1)
    print(f"CHECK {name} PASS", flush=True)
