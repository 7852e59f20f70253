#!/usr/bin/env python3

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tb/apb_split_formal.sv"
FLAG = "core_ready"
SEEN = "core_ready_seen"
SEEN_WIDTH = 128


def fail(message):
    print(f"apb-split: FAIL: {message}")
    sys.exit(1)


def run(command, log, cwd, timeout):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} did not finish in {timeout} s")
    log.write_text(result.stdout + result.stderr)
    return result


def split_flag(module):
    """Gives every flip-flop bit whose next state depends on the flag a private copy of that
    logic, read from its own bit of the flag as that register sees it."""
    cells = module["cells"]
    flag_bits = module["ports"][FLAG]["bits"]
    if len(flag_bits) != 1:
        fail(f"rob_apb port {FLAG} is not one bit")
    flag = flag_bits[0]
    next_bit = 1 + max(bit for cell in cells.values() for bits in cell["connections"].values()
                       for bit in bits if isinstance(bit, int))

    drivers = {}
    for name, cell in cells.items():
        if cell["type"].startswith("$_DFF"):
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    drivers[bit] = name

    reaches = {}

    def depends(bit):
        if bit == flag:
            return True
        if bit not in drivers:
            return False
        if bit not in reaches:
            reaches[bit] = False
            cell = cells[drivers[bit]]
            reaches[bit] = any(depends(one) for port, bits in cell["connections"].items()
                               if cell["port_directions"].get(port) == "input" for one in bits)
        return reaches[bit]

    flops = [name for name, cell in cells.items() if cell["type"] == "$_DFF_P_"]
    others = {cell["type"] for cell in cells.values() if cell["type"].startswith("$_DFF")} - {"$_DFF_P_"}
    if others:
        fail(f"flip-flop kinds not handled: {', '.join(sorted(others))}")
    seen_bits = list(range(next_bit, next_bit + SEEN_WIDTH))
    next_bit += SEEN_WIDTH
    added = {}
    readers = 0
    for flop in flops:
        data = cells[flop]["connections"]["D"][0]
        if not depends(data):
            continue
        if readers == SEEN_WIDTH:
            fail(f"more than {SEEN_WIDTH} flip-flop bits read the flag")
        own = seen_bits[readers]
        copies = {}

        def clone(bit):
            nonlocal next_bit
            if bit == flag:
                return own
            if not depends(bit):
                return bit
            if bit not in copies:
                source = cells[drivers[bit]]
                copy = json.loads(json.dumps(source))
                for port, bits in copy["connections"].items():
                    if source["port_directions"].get(port) == "input":
                        copy["connections"][port] = [clone(one) for one in bits]
                for port, bits in source["connections"].items():
                    if source["port_directions"].get(port) == "output":
                        fresh = list(range(next_bit, next_bit + len(bits)))
                        next_bit += len(bits)
                        copy["connections"][port] = fresh
                        for old, new in zip(bits, fresh):
                            copies[old] = new
                added[f"{drivers[bit]}$seen{readers}"] = copy
            return copies[bit]

        cells[flop]["connections"]["D"] = [clone(data)]
        readers += 1
    cells.update(added)
    module["ports"][SEEN] = {"direction": "input", "bits": seen_bits}
    return readers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl/rob_apb.sv", help="the APB slave to judge")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/apb_split")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    for tool in ("yosys", "sby"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found on PATH")
    run_dir = args.out.resolve() / args.rtl.stem
    if run_dir.exists():
        shutil.rmtree(run_dir)
    run_dir.mkdir(parents=True)

    # rob_apb as single-bit gates
    gates = run_dir / "rob_apb.json"
    script = (f"read_slang --top rob_apb --ignore-assertions {ROOT / 'rtl/rob_sync.sv'} {args.rtl.resolve()}; "
              "setattr -unset init; hierarchy -check -top rob_apb; proc; flatten; opt_clean; "
              f"dffunmap; techmap; opt_clean; write_json {gates}")
    result = run(["yosys", "-q", "-p", script], run_dir / "yosys.log", run_dir, args.timeout)
    if result.returncode != 0:
        fail(f"yosys exit {result.returncode}, see {run_dir / 'yosys.log'}")

    design = json.loads(gates.read_text())
    readers = split_flag(design["modules"]["rob_apb"])
    if readers == 0:
        fail(f"no register of rob_apb reads {FLAG}")
    (run_dir / "rob_apb_split.json").write_text(json.dumps(design))
    print(f"apb-split: {readers} flip-flop bits take {FLAG} on their own")

    # proof
    (run_dir / "apb_split.sby").write_text(f"""[options]
mode prove

[engines]
abc --keep-going pdr

[script]
read_json rob_apb_split.json
read -formal apb_split_formal.sv
prep -top apb_split_formal

[files]
{run_dir / 'rob_apb_split.json'}
{HARNESS}
""")
    result = run(["sby", "-f", "apb_split.sby"], run_dir / "sby.log", run_dir, args.timeout)
    output = result.stdout + result.stderr
    for line in output.splitlines():
        if "Assert failed" in line or "DONE" in line or "summary" in line:
            print(line)
    status = run_dir / "apb_split" / "status"
    verdict = status.read_text().split()[0] if status.is_file() else "ERROR"
    if verdict != "PASS":
        fail(f"the proof ends {verdict}, see {run_dir / 'apb_split'}")
    print("apb-split: PASS")


if __name__ == "__main__":
    main()
