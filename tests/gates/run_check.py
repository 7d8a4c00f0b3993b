#!/usr/bin/env python3
# Gate-level checks of a netlist: power cycle, reset and scan shift

import argparse
import json
import os
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

BENCHES = {
    "power": ("power_cycle_tb", "power_cycle_tb.sv"),
    "reset": ("reset_known_tb", "reset_known_tb.sv"),
    "scan": ("scan_shift_tb", "scan_shift_tb.sv"),
}

TITLES = {
    "power": "power cycle",
    "reset": "control outputs after reset",
    "scan": "scan shift",
}


class CannotRun(Exception):
    pass


def say(check, text):
    print("[%s] %s" % (check, text), flush=True)


def need(path, what):
    if not os.path.isfile(path):
        raise CannotRun("%s %s is missing" % (what, path))
    return os.path.abspath(path)


def run_generator(check, command, log_path):
    say(check, "running " + os.path.basename(command[1]))
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            say(check, "  " + line.rstrip())
        process.wait()
    return process.returncode


def simulate(check, template, files, top, seed, work, timeout):
    list_path = os.path.join(work, "files.f")
    with open(list_path, "w") as handle:
        handle.write("\n".join(files) + "\n")
    command = template.format(files=list_path, top=top, seed=seed, work=work)
    log_path = os.path.join(work, "simulation.log")
    say(check, "simulating %s, log %s" % (top, log_path))
    started = time.time()
    verdict = None
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(shlex.split(command), cwd=work, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            raise CannotRun("the simulator did not start: %s" % error)
        try:
            for line in process.stdout:
                log.write(line)
                log.flush()
                print("  %4.0f s  %s" % (time.time() - started, line.rstrip()), flush=True)
                if line.startswith("result: "):
                    verdict = line.strip()[len("result: "):]
                if time.time() - started > timeout:
                    process.kill()
                    raise CannotRun("the simulation ran past %d s" % timeout)
        finally:
            process.wait()
    say(check, "simulation ended with exit code %d after %.0f s" % (process.returncode, time.time() - started))
    return process.returncode, verdict


def main():
    parser = argparse.ArgumentParser(description="Run one gate-level check of a netlist.")
    parser.add_argument("check", choices=sorted(BENCHES))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--macro-model", default=os.path.join(ROOT, "tb", "RM_IHPSG13_2P_256x32_c2_bm_bist.sv"))
    parser.add_argument("--channel", default=os.path.join(ROOT, "tests", "cases", "channel_1km.hex"))
    parser.add_argument("--chains", default="0-17")
    parser.add_argument("--group", action="append", default=None)
    parser.add_argument("--simulator", default=os.environ.get("GATES_SIM", ""),
                        help="command with {files}, {top}, {seed} and {work}; GATES_SIM by default")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    check = arguments.check
    title = TITLES[check]
    groups = arguments.group or ["0-15:u_eq:eq_clk", "16-17:u_aon:cfg_clk"]

    faults = []
    try:
        # inputs
        if not arguments.simulator.strip():
            raise CannotRun("no simulator command (GATES_SIM)")
        netlist_path = need(arguments.netlist, "netlist")
        cells = [need(path, "cell model") for path in arguments.cells]
        macro_model = need(arguments.macro_model, "macro model")
        top, bench = BENCHES[check]
        bench = need(os.path.join(HERE, bench), "bench")
        work = os.path.abspath(arguments.work)
        os.makedirs(work, exist_ok=True)
        python = sys.executable
        say(check, "%s of %s" % (title, netlist_path))

        files = list(cells)
        if check == "power":
            channel = need(arguments.channel, "channel file")
            rail = os.path.join(work, "power_rail.sv")
            status = run_generator(check, [python, os.path.join(HERE, "power_nets.py"), "--netlist", netlist_path,
                                           "--models"] + cells + [macro_model, "--root", top + ".dut",
                                           "--output", rail], os.path.join(work, "power_rail.log"))
            if status != 0:
                raise CannotRun("the switched nets could not be listed")
            files += [need(os.path.join(ROOT, "tb", "bo_sram_fault_pkg.sv"), "package"), macro_model,
                      need(os.path.join(ROOT, "tb", "bo_model_pkg.sv"), "model package"),
                      need(os.path.join(ROOT, "tb", "bo_channel_pkg.sv"), "channel package"),
                      netlist_path, rail, bench, "+channel=" + channel]
        elif check == "reset":
            files += [need(os.path.join(ROOT, "tb", "bo_sram_fault_pkg.sv"), "package"), macro_model,
                      netlist_path, bench]
        else:
            package = os.path.join(work, "scan_chain_pkg.sv")
            report = os.path.join(work, "chains.json")
            command = [python, os.path.join(HERE, "scan_chains.py"), "--netlist", netlist_path,
                       "--models"] + cells + [macro_model, "--chains", arguments.chains, "--package", package,
                       "--report", report]
            for group in groups:
                command += ["--group", group]
            status = run_generator(check, command, os.path.join(work, "chains.log"))
            if not os.path.isfile(report):
                raise CannotRun("the chains could not be traced")
            with open(report) as handle:
                faults = json.load(handle)["faults"]
            if status != 0:
                raise CannotRun("no chain holds a flop")
            files += [need(os.path.join(ROOT, "tb", "bo_sram_fault_pkg.sv"), "package"), macro_model,
                      package, netlist_path, bench]

        # simulate and judge
        code, verdict = simulate(check, arguments.simulator, files, top, arguments.seed, work, arguments.timeout)
    except CannotRun as reason:
        print("gates %s: FAIL (cannot run: %s)" % (check, reason), flush=True)
        return 2

    reasons = []
    if verdict is None:
        reasons.append("the bench gave no result")
    elif verdict != "PASS":
        reasons.append("bench " + verdict)
    if code != 0:
        reasons.append("simulator exit code %d" % code)
    if faults:
        reasons.append("%d chain faults in the netlist" % len(faults))
        for fault in faults:
            say(check, "chain fault: " + fault)
    if reasons:
        print("gates %s: FAIL (%s)" % (check, "; ".join(reasons)), flush=True)
        return 1
    print("gates %s: PASS" % check, flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
