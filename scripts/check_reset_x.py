#!/usr/bin/env python3
# Reset X check

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import threading
import time

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
CELL_LIBERTY = "lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
CELL_MODELS = ["verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"]
MACRO_MODEL = "models/fakeregfile_128x64.v"
BENCH = "check_reset_x"
SIGNALS = ["op_ready", "attr_ready", "exp_valid", "lod_valid", "op_credit", "attr_credit",
           "quad.exp_valid", "quad.lod_valid", "stat_busy", "stat_retired", "ahb_hreadyout", "ahb_hresp"]


class CheckError(Exception):
    pass


def say(text):
    print(f"reset x: {text}", flush=True)


def need_file(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    return path


def run(command, log, timeout):
    say(f"running {command[0]}, log in {log}")
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        with open(log) as handle:
            for line in handle.read().splitlines()[-15:]:
                print(f"  {line}")
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")
    say(f"{command[0]} finished in {time.time() - start:.0f} s")


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of qlg_top is X or Z after reset.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--rtl", nargs="*", help="RTL files, by default rtl/common, rtl/quad and rtl/top")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    args = parser.parse_args()

    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not on PATH")
    bench = need_file(os.path.join(os.path.dirname(os.path.abspath(__file__)), f"{BENCH}.sv"))
    liberty = need_file(os.path.join(PLATFORM, CELL_LIBERTY))
    models = [need_file(os.path.join(PLATFORM, model)) for model in CELL_MODELS]
    macro = need_file(MACRO_MODEL)
    rtl = args.rtl or sorted(glob.glob("rtl/common/*.sv")) + sorted(glob.glob("rtl/quad/*.sv")) + \
        sorted(glob.glob("rtl/top/*.sv"))
    for path in rtl:
        need_file(path)
    top_source = [path for path in rtl if os.path.basename(path) == "qlg_top.sv"]
    if len(top_source) != 1:
        raise CheckError("the RTL files hold no single qlg_top.sv")
    with open(top_source[0]) as handle:
        match = re.search(r"parameter\s+int\s+NUM_QUADS\s*=\s*(\d+)", handle.read())
    if not match:
        raise CheckError(f"no NUM_QUADS default in {top_source[0]}")
    quads = int(match.group(1))
    say(f"{len(rtl)} RTL files, NUM_QUADS {quads}")
    work = os.path.join(args.build, "checks", "reset_x")
    os.makedirs(work, exist_ok=True)

    # elaborate the RTL into plain Verilog
    # Icarus 13 rejects a variable index into a packed array of vectors, which
    # the issue stage uses, so Yosys elaborates the RTL and Icarus simulates
    # the processes that it writes. The kit cell and the macro stay outside.
    elaborated = os.path.join(work, "qlg_top_elaborated.v")
    script = os.path.join(work, "elaborate.ys")
    with open(script, "w") as handle:
        handle.write(f"read_liberty -lib {liberty}\n")
        handle.write(f"read_verilog -lib {macro}\n")
        handle.write(f"read_slang -j 4 --top qlg_top -G NUM_QUADS={quads} --keep-hierarchy --ignore-assertions {' '.join(rtl)}\n")
        handle.write("hierarchy -check -top qlg_top\n")
        handle.write("proc\n")
        handle.write("simplemap t:$bwmux\n")
        handle.write(f"write_verilog -noattr {elaborated}\n")
    run(["yosys", "-q", "-s", script], os.path.join(work, "elaborate.log"), args.timeout)

    # compile and run the bench
    binary = os.path.join(work, f"{BENCH}.vvp")
    run(["iverilog", "-g2012", "-o", binary, "-s", BENCH, f"-P{BENCH}.NUM_QUADS={quads}",
         bench, elaborated, macro] + models, os.path.join(work, "compile.log"), args.timeout)
    log = os.path.join(work, "simulate.log")
    say(f"simulating, log in {log}")
    found = {}
    done = False
    process = subprocess.Popen(["vvp", "-n", binary], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    watchdog = threading.Timer(args.timeout, process.kill)
    watchdog.start()
    try:
        with open(log, "w") as handle:
            for line in process.stdout:
                handle.write(line)
                line = line.rstrip("\n")
                signal = re.fullmatch(r"signal (\S+) unknown (\d+) of (\d+) last (-?\d+)", line)
                if line.startswith("reset: "):
                    say(line[7:])
                elif signal:
                    found[signal.group(1)] = tuple(int(value) for value in signal.groups()[1:])
                elif line == "done":
                    done = True
                elif re.fullmatch(r"\S+: \$finish called at \d+ \(\S+\)", line):
                    pass
                else:
                    raise CheckError(f"simulation printed an unparsed line: {line}")
    finally:
        if process.poll() is None:
            process.kill()
        process.wait()
        watchdog.cancel()
    if process.returncode != 0:
        raise CheckError(f"simulation exited with {process.returncode}, a time-out after {args.timeout} s kills it, see {log}")
    if not done or sorted(found) != sorted(SIGNALS):
        raise CheckError(f"simulation ended without a result for every signal, see {log}")
    failures = 0
    for name in SIGNALS:
        unknown, samples, last = found[name]
        if samples == 0:
            raise CheckError(f"{name} was never sampled after reset")
        status = "ok" if unknown == 0 else "FAIL"
        settled = "never X or Z" if last < 0 else f"last X or Z at core edge {last}"
        say(f"{name:15s} {status}: {unknown} of {samples} samples after release X or Z, {settled}")
        failures += unknown > 0
    if failures:
        raise CheckError(f"{failures} control outputs are X or Z after reset")
    say("PASS: every control output of qlg_top and its partitions is known after reset")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"reset x: FAIL: {error}", flush=True)
        sys.exit(1)
    except Exception as error:
        print(f"reset x: FAIL: {type(error).__name__}: {error}", flush=True)
        sys.exit(1)
