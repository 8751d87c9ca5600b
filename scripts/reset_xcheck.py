#!/usr/bin/env python3
# ===========================================================================
# reset_xcheck.py : four-state reset simulation harness and checker
# ===========================================================================

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import run_seconds, write_simulation_copy  # noqa: E402

# ---------------------------------------------------------------------------
# Outputs of each level
# ---------------------------------------------------------------------------

# Control outputs must be 0 or 1 in every cycle after the reset sequence.
# At the top the partitions' control outputs are checked as well, as they
# are seen there.
CONTROL = {
    "vlane": [
        "st_valid",
        "msum_valid",
        "red_valid",
    ],
    "vseq": [
        "op_ready",
        "cmd_mac_valid",
        "cmd_alu_valid",
        "cmd_ld_valid",
        "cmd_st_valid",
        "stat_idle",
        "evt_ops",
        "evt_mac",
        "evt_alu",
        "evt_ld",
        "evt_st",
        "evt_load_error",
    ],
    "vector_unit": [
        "op_ready",
        "st_valid",
        "reg_ack",
        "u_seq.op_ready",
        "u_seq.cmd_mac_valid",
        "u_seq.cmd_alu_valid",
        "u_seq.cmd_ld_valid",
        "u_seq.cmd_st_valid",
        "u_seq.stat_idle",
        "u_seq.evt_ops",
        "u_seq.evt_mac",
        "u_seq.evt_alu",
        "u_seq.evt_ld",
        "u_seq.evt_st",
        "u_seq.evt_load_error",
        "u_lane0.st_valid",
        "u_lane0.msum_valid",
        "u_lane0.red_valid",
        "u_lane1.st_valid",
        "u_lane2.st_valid",
        "u_lane3.st_valid",
    ],
}

# Outputs of the reg_clk domain, checked from the end of reg_rst_n. The rest
# are checked from the end of rst_n.
PORT_DOMAIN = {"reg_ack"}

# Data outputs are left out, each for the reason given. Registers and
# payload flops are not reset (section 9.2 of the specification), so these
# may stay unknown until their qualifier first loads them.
SCAN_REASON = "last flop of each chain, which is a payload flop in places; tied low in the RTL"
COMMAND_REASON = "command payload, meaningful only with its valid"
DATA = {
    "vlane": {
        "scan_out": SCAN_REASON,
        "st_data": "store register, loaded only with st_valid",
        "msum_group": "summary payload, meaningful only with msum_valid",
        "msum_any16": "summary payload, meaningful only with msum_valid",
        "msum_any32": "summary payload, meaningful only with msum_valid",
        "red_wide": "reduction payload, meaningful only with red_valid",
        "red_data": "reduction payload, meaningful only with red_valid",
    },
    "vseq": {
        "scan_out": SCAN_REASON,
        "cmd_mac_*": COMMAND_REASON,
        "cmd_alu_*": COMMAND_REASON,
        "cmd_ld_*": COMMAND_REASON,
        "cmd_st_*": COMMAND_REASON,
    },
    "vector_unit": {
        "scan_out": SCAN_REASON,
        "st_data": "store beat, meaningful only with st_valid",
        "reg_rdata": "read data, valid only while reg_ack is high",
    },
}

# Partitions of the top, from their own netlists or from the RTL
PARTITIONS = ("vlane", "vseq")


# ===========================================================================
# Harness
# ===========================================================================

def rtl_outputs(files, module):
    """Output ports of a module, from its RTL header."""
    for path in files:
        text = Path(path).read_text()
        match = re.search(rf"\bmodule\s+{module}\b(.*?)\);", text, flags=re.S)
        if match:
            return re.findall(r"\boutput\s+(?:logic|wire)?\s*(?:\[[^\]]*\])?\s*(\w+)", match.group(1))
    raise ValueError(f"no module {module} in the RTL files")


def classify(level, outputs):
    """Every output of the level is either control or data."""
    control = {name for name in CONTROL[level] if "." not in name}
    unlisted = []
    for name in outputs:
        if name in control:
            continue
        if any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in DATA[level]):
            continue
        unlisted.append(name)
    for name in control | {pattern for pattern in DATA[level] if "*" not in pattern}:
        if name not in outputs:
            unlisted.append(f"{name} (no such output)")
    for name in CONTROL[level]:
        if "*" in name:
            unlisted.append(f"{name} (control outputs are named one by one)")
    return unlisted


def write_monitor(level, path, result):
    checks = []
    for name in CONTROL[level]:
        signal = f"reset_xcheck_tb.u_dut.{name}"
        flag = "port_checking" if name in PORT_DOMAIN else "checking"
        checks.append(f"""    if (reset_xcheck_tb.{flag} && $isunknown({signal})) begin
      $fdisplay(result, "unknown %0d {name} %b", reset_xcheck_tb.cycle, {signal});
    end""")
    body = "\n".join(checks)
    Path(path).write_text(f"""`timescale 1ns/1ps

module reset_monitor;

  int result;
  int samples = 0;

  initial begin
    result = $fopen("{result}", "w");
  end

  always @(negedge reset_xcheck_tb.clk) begin
    if (reset_xcheck_tb.checking) begin
      samples++;
    end
{body}
  end

  task automatic close();
    $fdisplay(result, "samples %0d outputs {len(CONTROL[level])}", samples);
    $fclose(result);
  endtask

endmodule
""")


def design_files(root, level):
    design = json.loads((root / "designs" / f"{level}.json").read_text())
    return [str((root / name).resolve()) for name in design["files"]]


def prepare(args):
    root = Path(args.root).resolve()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    level = args.level

    rtl = [str(Path(name).resolve()) for name in args.rtl] if args.rtl else design_files(root, level)
    unlisted = classify(level, rtl_outputs(rtl, level))
    if unlisted:
        raise ValueError(f"outputs of {level} neither control nor data: {', '.join(unlisted)}")

    sources = [str(Path(model).resolve()) for model in args.models]
    if args.netlist:
        netlist_copy = work / "netlist.v"
        write_simulation_copy(args.netlist, netlist_copy)
        sources.append(str(netlist_copy))
        partitions = dict(item.split("=", 1) for item in args.partition or [])
        if level == "vector_unit":
            for partition in PARTITIONS:
                if partition in partitions:
                    copy = work / f"partition_{partition}.v"
                    write_simulation_copy(partitions[partition], copy)
                    sources.append(str(copy))
                else:
                    sources += [name for name in design_files(root, partition) if name not in sources]
    else:
        sources += rtl

    result = work / "result.txt"
    result.unlink(missing_ok=True)
    write_monitor(level, work / "reset_monitor.sv", result)
    sources += [str(work / "reset_monitor.sv"), str(Path(args.harness).resolve())]
    (work / "files.f").write_text("\n".join(sources) + "\n")
    if not args.netlist:
        view = "RTL"
    elif Path(args.netlist).stem.startswith("3_place"):
        view = "placed netlist"
    elif Path(args.netlist).stem.startswith("final"):
        view = "routed netlist"
    else:
        view = f"netlist {Path(args.netlist).name}"
    (work / "run.json").write_text(json.dumps({"level": level, "view": view}) + "\n")
    print(f"{level} {view}: {len(CONTROL[level])} control outputs, {len(DATA[level])} data outputs left out")
    return 0


# ===========================================================================
# Checker
# ===========================================================================

def check(args):
    work = Path(args.work)
    run = json.loads((work / "run.json").read_text())
    label = f"{run['level']} {run['view']}"
    result = work / "result.txt"
    lines = result.read_text().splitlines() if result.exists() else []
    if not lines or not lines[-1].startswith("samples "):
        print(f"FAIL {label}: the run recorded no sample count")
        return 1
    words = lines[-1].split()
    samples = int(words[1])
    if samples == 0 or int(words[3]) != len(CONTROL[run["level"]]):
        print(f"FAIL {label}: {samples} samples of {words[3]} outputs recorded")
        return 1

    unknown = {}
    for line in lines[:-1]:
        words = line.split()
        if len(words) != 4 or words[0] != "unknown":
            print(f"FAIL {label}: unparsed line: {line}")
            return 1
        cycle, name, value = int(words[1]), words[2], words[3]
        unknown.setdefault(name, []).append((cycle, value))

    for name in CONTROL[run["level"]]:
        if name in unknown:
            first, value = unknown[name][0]
            last = unknown[name][-1][0]
            print(f"FAIL {label} {name}: unknown in {len(unknown[name])} of {samples} cycles, "
                  f"first at cycle {first} ({value}), last at {last}")
        else:
            print(f"PASS {label} {name}")
    verdict = "FAIL" if unknown else "PASS"
    print(f"{verdict} {label} reset: {len(CONTROL[run['level']]) - len(unknown)} of "
          f"{len(CONTROL[run['level']])} control outputs known in {samples} cycles after reset, "
          f"run in {run_seconds(work)}")
    return 1 if unknown else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("prepare", help="write the monitor and the file list")
    setup.add_argument("--level", required=True, choices=sorted(CONTROL))
    setup.add_argument("--root", default=".")
    setup.add_argument("--work", required=True)
    setup.add_argument("--harness", required=True)
    setup.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    setup.add_argument("--netlist", help="placed netlist; the RTL when left out")
    setup.add_argument("--rtl", nargs="+", help="RTL files in place of the level's design file")
    setup.add_argument("--partition", action="append",
                       help="PARTITION=NETLIST at the top; the partition's RTL when left out")

    verify = commands.add_parser("check", help="check the recorded samples")
    verify.add_argument("--work", required=True)

    args = parser.parse_args()
    try:
        return {"prepare": prepare, "check": check}[args.command](args)
    except (ValueError, OSError, KeyError) as error:
        print(f"FAIL {getattr(args, 'level', 'reset')}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
