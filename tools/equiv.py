"""Prove a layout netlist of the flow equal to the RTL with eqcheck.

The reference is written from the RTL by the synthesis run itself, so that it
stands for the same sources as the netlist, with the SRAM macros as boxes that
are compared at their pins. The candidate is a copy of the netlist
without the scan ports and without cells that have no signal pins. Scan shift
is held off, so the tied scan inputs reach no register.

With --via, the proof runs in two steps: the synthesized netlist against the
RTL, guided by the stages of its synthesis, and the layout netlist against the
synthesized one with registers paired by name.

eqcheck refuses inputs behind a symbolic link and inputs in its working
folder, so the jobs run in the real folder of the work area, with their inputs
one folder below.
"""
import argparse
import pathlib
import re
import subprocess
import sys

PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$")


def candidate(netlist, target, removed, tied):
    """The netlist with removed outputs and tied inputs turned into inner wires."""
    text = pathlib.Path(netlist).read_text()
    for port in removed + tied:
        text = re.sub(rf"(\(\s*|,\s*){re.escape(port)}(\s*[,)])",
                      lambda match: match.group(1) if match.group(2).strip() == "," else match.group(2), text, count=1)
        direction = "input" if port in tied else "output"
        declared = re.search(rf"\b{direction}(\s*\[[^\]]*\])?\s+{re.escape(port)}\s*;", text)
        if not declared:
            sys.exit(f"equivalence: the netlist has no {direction} {port}")
        bounds = re.findall(r"\d+", declared.group(1) or "")
        width = abs(int(bounds[0]) - int(bounds[1])) + 1 if len(bounds) == 2 else 1
        tie = f"\n assign {port} = {width}'b0;" if port in tied else ""
        text = text[:declared.start()] + f"wire{declared.group(1) or ''} {port};{tie}" + text[declared.end():]
    lines = [line for line in text.splitlines() if not PHYSICAL.match(line)]
    pathlib.Path(target).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True, help="reference of the RTL, written by the synthesis run")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--stages", help="stages folder of the synthesis run")
    parser.add_argument("--via", help="synthesized netlist; the proof then goes through it in two steps")
    parser.add_argument("--work", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "hclk"])
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"])
    parser.add_argument("--reset", nargs="*", default=["rst_n=0", "hresetn=0"])
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--remove-port", nargs="*", default=["scan_out"], help="outputs that the RTL lacks")
    parser.add_argument("--tie-port", nargs="*", default=["scan_in"], help="inputs that the RTL lacks, tied to 0")
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    inputs = work / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    root = pathlib.Path.cwd().resolve()

    reference = (root / args.reference).resolve()
    for source, target in ((reference, "ref.v"), (f"{reference}.boxes", "ref.v.boxes"), (f"{reference}.findings", "findings.txt")):
        subprocess.run(["cp", str(source), str(inputs / target)], check=True)

    netlist = inputs / "net.v"
    candidate(root / args.netlist, netlist, args.remove_port, args.tie_port)

    hints = ""
    if args.stages:
        stages = inputs / "stages"
        subprocess.run(["rm", "-rf", str(stages)], check=True)
        subprocess.run(["cp", "-r", str((root / args.stages).resolve()), str(stages)], check=True)
        hints = "hints: ['in/stages']\n"
    # an x of the reference may take any value only where the reference itself has one
    kinds = {line.split()[0] for line in (inputs / "findings.txt").read_text().splitlines() if line.strip()}
    golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"
    resets = ", ".join(f"{name}: {value}" for name, value in (pair.split("=") for pair in args.reset))
    common = (
        f"verilog_design1_top: '{args.top}'\n"
        f"verilog_design2_top: '{args.top}'\n"
        f"liberty_files: [{', '.join(repr(str((root / lib).resolve())) for lib in args.libs)}]\n"
        "coarse_cells: true\n"
        f"clock: [{', '.join(args.clocks)}]\n"
        "control_rule: off\n"
        f"constants: {{{', '.join(': '.join(pair.split('=')) for pair in args.hold)}}}\n"
        f"threads: {args.threads}\n"
        f"budget_wall_s: {args.wall}\n"
    )
    if args.via:
        # the synthesized netlist against the rtl, then the layout netlist against it register by register
        subprocess.run(["cp", str((root / args.via).resolve()), str(inputs / "synth.v")], check=True)
        steps = [("rtl", "in/ref.v", "in/synth.v",
                  f"mode: replace\ngolden_x: {golden_x}\nreset: {{{resets}}}\nreset_cycles: {args.reset_cycles}\n{hints}"),
                 ("layout", "in/synth.v", "in/net.v", "registers: paired\ngolden_x: free\n")]
    else:
        steps = [("rtl", "in/ref.v", "in/net.v",
                  f"mode: replace\ngolden_x: {golden_x}\nreset: {{{resets}}}\nreset_cycles: {args.reset_cycles}\n{hints}")]
    for name, golden, netlist, claim in steps:
        (work / f"{name}.yaml").write_text(
            "input_paths:\n"
            f"  - ['{golden}', 'in/ref.v.boxes']\n"
            f"  - ['{netlist}', 'in/ref.v.boxes']\n"
            f"{common}{claim}"
            f"report_json: '{name}.json'\n"
            f"log_file: '{name}.log'\n"
        )
        result = subprocess.run(["eqcheck", "--config", f"{name}.yaml"], cwd=work)
        verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(result.returncode, "not run")
        print(f"equivalence {name}: {verdict} (exit {result.returncode}), {work / (name + '.log')}")
        if result.returncode:
            sys.exit(result.returncode)


if __name__ == "__main__":
    main()
