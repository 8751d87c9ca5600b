#!/usr/bin/env python3
# ===========================================================================
# equiv.py : eqcheck job and netlist copy of one level
# ===========================================================================

import argparse
import json
import os
import re
import sys


def quoted(name):
    return "'" + name + "'"


def listed(names):
    return "[" + ", ".join(quoted(name) for name in names) + "]"


# ---------------------------------------------------------------------------
# Netlist copy
# ---------------------------------------------------------------------------

def take_off_outputs(text, outputs):
    header_end = text.index(";")
    header, body = text[: header_end + 1], text[header_end + 1 :]
    for port in outputs:
        header, in_list = re.subn(r"\s*\b" + port + r"\b\s*,", "", header, count=1)
        if not in_list:
            header, in_list = re.subn(r",\s*\b" + port + r"\b\s*\)", ")", header, count=1)
        body, declared = re.subn(r"^(\s*)output(\s*\[\d+:\d+\])?\s+" + port + r"\s*;",
                                 r"\1wire\2 " + port + ";", body, count=1, flags=re.M)
        if not (in_list and declared):
            sys.exit(f"equiv.py: output {port} is not a port of the netlist")
    return header + body


# The fault turns the buffer in front of one functional output into an
# inverter, so that the difference is seen at a port whatever the state.
def insert_fault(text, outputs):
    instance = re.compile(r"^(\s*)(BUF\w+?)(_ASAP7_75t_\w+)(\s+\S+\s*\((?:[^;]*?)\.Y\(([^()\[\s]+)[^()]*\)\);)",
                          re.M)
    declared = set(re.findall(r"^\s*output(?:\s*\[\d+:\d+\])?\s+(\w+)\s*;", text, re.M))
    for match in instance.finditer(text):
        port = match.group(5)
        if port in declared and port not in outputs:
            faulty = match.group(1) + "INVx1" + match.group(3) + match.group(4)
            print(f"fault: {match.group(2)}{match.group(3)} before {port} made an inverter")
            return text[: match.start()] + faulty + text[match.end() :]
    sys.exit("equiv.py: no output buffer found for the fault")


# The layout copies a clock gate whose flops spread wide once for each band
# of them (instances NAME_bandN). The copies are folded back here: each
# copy's output net is joined to its gate's, and the copy is removed. The
# reference is compared with the folded netlist, and the folded netlist with
# the netlist itself, so that the copies are proved as well. With wrong, the
# first copy is folded onto the last other gate by name, for the failing
# case: the first copy is one of the lane's operand gates, and folded onto
# the next operand's gate it left the checker without an answer.
GATE_COPY = re.compile(r"^[ \t]*(ICG\w+)[ \t]+(\\?\S+?)_band(\d+)[ \t]+\((.*?)\);[ \t]*\n", re.M | re.S)
GATE = re.compile(r"^[ \t]*ICG\w+[ \t]+(\\?\S+)[ \t]+\((.*?)\);", re.M | re.S)


def pin_nets(body):
    return {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}


def fold_gate_copies(text, wrong=False):
    gates = {name: pin_nets(body)["GCLK"] for name, body in GATE.findall(text)
             if not re.search(r"_band\d+$", name)}
    joins = {}
    for match in GATE_COPY.finditer(text):
        gate = match.group(2)
        if gate not in gates:
            sys.exit(f"equiv.py: clock gate copy {gate}_band{match.group(3)} has no gate {gate}")
        target = gates[gate]
        if wrong and not joins:
            others = sorted(name for name in gates if name != gate)
            target = gates[others[-1]]
            print(f"fault: {gate}_band{match.group(3)} folded onto {others[-1]}")
        joins[pin_nets(match.group(4))["GCLK"]] = target
    text = GATE_COPY.sub("", text)
    for net, target in joins.items():
        text = re.sub(r"^[ \t]*wire[ \t]+" + re.escape(net) + r"[ \t]*;[ \t]*\n", "", text, flags=re.M)
        text = re.sub(r"\([ \t]*" + re.escape(net) + r"[ \t]*\)", "(" + target + ")", text)
    return text, len(joins)


# ---------------------------------------------------------------------------
# Reference findings
# ---------------------------------------------------------------------------

# Kinds after which an x of the reference must be taken as a don't-care
OPEN_VALUE_KINDS = {"x", "undriven", "full_case", "parallel_case", "z"}


def read_findings(path):
    kinds = {}
    with open(path) as findings:
        for line in findings:
            words = line.split(None, 1)
            if not words or line.startswith(("#", "/*")):
                continue
            kinds.setdefault(words[0], []).append(words[1].strip() if len(words) > 1 else "")
    if "stop" in kinds:
        sys.exit("equiv.py: the reference was not written: " + "; ".join(kinds["stop"]))
    return kinds


# ---------------------------------------------------------------------------
# Job file
# ---------------------------------------------------------------------------

def write_job(args, folder, open_values, job_name, golden, candidate, hints=True):
    netlist = os.path.join(folder, candidate)
    reference = os.path.join(folder, golden)
    boxes = os.path.join(folder, "reference.v.boxes")
    lines = [
        "input_paths:",
        f"  - {listed([reference, boxes])}",
        f"  - {listed([netlist, boxes])}",
        f"verilog_design1_top: {quoted(args.top)}",
        f"verilog_design2_top: {quoted(args.top)}",
        f"liberty_files: {listed(args.liberty)}",
        "mode: replace",
        "coarse_cells: true",
        f"golden_x: {'dont_care' if open_values else 'free'}",
        f"clock: {listed(args.clock)}",
    ]
    if args.constant:
        held = ", ".join(f"{name}: {value}" for name, value in
                         (constant.split("=") for constant in args.constant))
        lines.append(f"constants: {{{held}}}")
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.hints and hints:
        lines.append(f"hints: {listed([args.hints])}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        f"report_json: {quoted(os.path.join(folder, 'report.json' if job_name == 'job' else job_name + '.json'))}",
        f"log_file: {quoted(os.path.join(folder, 'equiv.log' if job_name == 'job' else job_name + '.log'))}",
    ]
    with open(os.path.join(args.work, folder, job_name + ".yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------
# Age of the netlists against the RTL
# ---------------------------------------------------------------------------

def write_age(args, path):
    notes = []
    if args.synthesis:
        synthesis_time = os.path.getmtime(args.synthesis)
        notes += [f"{source} is newer than {args.synthesis}" for source in args.sources
                  if os.path.getmtime(source) > synthesis_time]
        if synthesis_time > os.path.getmtime(args.netlist):
            notes.append(f"{args.synthesis} is newer than {args.netlist}")
    with open(path, "w") as age:
        age.writelines(note + "\n" for note in notes)
    return notes


def prepare(args):
    folder = os.path.relpath(args.out, args.work)
    if folder.startswith("..") or folder == ".":
        sys.exit("equiv.py: the job folder must lie below the working folder")

    kinds = read_findings(os.path.join(args.out, "findings.txt"))
    open_values = sorted(kind for kind in kinds if kind in OPEN_VALUE_KINDS)
    for kind in open_values:
        print(f"reference holds {kind}: {len(kinds[kind])} places, so its x is a don't-care")

    with open(args.netlist) as netlist:
        text = take_off_outputs(netlist.read(), args.remove_output)
    if args.fault:
        text = insert_fault(text, args.remove_output)
    with open(os.path.join(args.out, "netlist.v"), "w") as copy:
        copy.write(text)
    folded, copies = fold_gate_copies(text, args.fault_fold)
    print(f"clock gate copies folded: {copies}")
    with open(os.path.join(args.out, "folded.v"), "w") as copy:
        copy.write(folded)

    # The reference against the folded netlist, then the folded netlist
    # against the netlist
    write_job(args, folder, open_values, "job", "reference.v", "folded.v")
    write_job(args, folder, [], "copies", "folded.v", "netlist.v", hints=False)
    for note in write_age(args, os.path.join(args.out, "age.txt")):
        print("note: " + note)


# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

def summary(args):
    with open(args.exit_code) as exit_file:
        exit_code = int(exit_file.read().split()[0])
    if not os.path.exists(args.report):
        print(f"no report: {args.report} (exit {exit_code})")
        return 1
    with open(args.report) as report_file:
        report = json.load(report_file)
    wall = (report.get("resources") or {}).get("wall_s")
    print(f"verdict   {report.get('verdict')} (exit {exit_code})")
    print(f"wall_s    {wall:.1f}" if isinstance(wall, (int, float)) else "wall_s    none")
    for key in ("claim", "why"):
        if report.get(key):
            print(f"{key:<9} {report[key]}")
    for reason in report.get("reasons") or []:
        print(f"reason    {reason.get('code')}: {reason.get('detail')}")
    for difference in (report.get("comparison") or {}).get("differences") or []:
        print(f"differs   {difference.get('golden')} in frame {difference.get('frames')}")
    if report.get("exit_code") != exit_code:
        print(f"the report gives exit {report.get('exit_code')}")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    job = commands.add_parser("prepare")
    job.add_argument("--top", required=True)
    job.add_argument("--netlist", required=True)
    job.add_argument("--work", required=True, help="folder the checker runs in")
    job.add_argument("--out", required=True, help="job folder, below the working folder")
    job.add_argument("--liberty", nargs="+", required=True)
    job.add_argument("--clock", nargs="+", required=True)
    job.add_argument("--constant", nargs="*", default=[], help="NAME=VALUE")
    job.add_argument("--remove-output", nargs="*", default=[])
    job.add_argument("--hints")
    job.add_argument("--threads", type=int, default=4)
    job.add_argument("--budget", type=int, required=True, help="wall seconds")
    job.add_argument("--synthesis", help="netlist that the layout started from")
    job.add_argument("--sources", nargs="*", default=[])
    job.add_argument("--fault", action="store_true")
    job.add_argument("--fault-fold", action="store_true", help="fold one clock gate copy onto another gate")

    verdict = commands.add_parser("summary")
    verdict.add_argument("report")
    verdict.add_argument("exit_code", help="file holding the checker's exit status")

    args = parser.parse_args()
    if args.command == "prepare":
        args.work = os.path.realpath(args.work)
        args.out = os.path.realpath(args.out)
        prepare(args)
        return 0
    return summary(args)


if __name__ == "__main__":
    sys.exit(main())
