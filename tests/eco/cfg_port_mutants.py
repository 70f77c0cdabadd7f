#!/usr/bin/env python3
"""Mutants of the release 1.3 dacl_cfg_port against the sign-off bench and the top unit testbench, one verdict line
each. Reads the patched copy that make eco-source writes."""

import argparse
import concurrent.futures
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SOURCE = ROOT / "build" / "eco"
PORT = SOURCE / "rtl" / "dacl_cfg_port.sv"
RUNS = ["workload", "core_reset_sweep", "cfg_reset_answer", "regmap", "sessions", "rulewrites", "replace", "random", "ecc",
        "sustain64", "bursts", "ecc_sweep"]
REGISTERS = {"request_pin": 1, "request_write": 1, "request_address": 16, "request_data": 32, "request_level": 1,
             "cfg_ack": 1, "cfg_rdata": 32}
CHANGES = ("inverted", "stuck at 0", "stuck at 1")

# Mutants that change no output, each with its proof. A run that kills one shows the proof wrong.
EQUIVALENT = {
    "forward term !request_level stuck at 1":
        "forward only sets request_level, which already holds 1 there and is cleared only by answer, which needs "
        "acknowledge_sync high and so excludes forward",
    "forward term !acknowledge_sync stuck at 1":
        "the core's acknowledge level implies its busy level, and both pass identical synchronizers on clk, so "
        "!busy_sync implies !acknowledge_sync",
    "answer term !cfg_ack stuck at 1":
        "request_level and cfg_ack are never high together, since forward needs !cfg_ack and answer clears "
        "request_level as it sets cfg_ack",
}


class Schema:
    """The port with every mutant built in. A mutant number from +mutant=N switches one of them on."""

    def __init__(self, text):
        self.text = text
        self.mutants = []

    def bit(self, what):
        first = len(self.mutants)
        self.mutants += [f"{what} {change}" for change in CHANGES]
        return first

    def replace(self, old, new):
        if self.text.count(old) != 1:
            raise SystemExit(f"cfg_port_mutants: '{old}' is not in {PORT.name} exactly once")
        self.text = self.text.replace(old, new)

    def condition(self, old, expression, what):
        self.replace(old, old.replace(expression, f"mutate({self.bit(what)}, {expression})", 1))

    def constant(self, old, value, what):
        self.mutants.append(f"{what} inverted")
        self.replace(old, old.replace(value, f"invert({len(self.mutants) - 1}, {value})"))

    def conjunction(self, name):
        match = re.search(rf"assign {name} = ([^;]+);", self.text)
        terms = [term.strip() for term in match.group(1).split("&&")]
        expression = f"mutate({self.bit(f'{name} term {terms[0]}')}, {terms[0]})"
        for index, term in enumerate(terms[1:], 1):
            right = f"mutate({self.bit(f'{name} term {term}')}, {term})"
            expression = f"mutate({self.bit(f'{name} and {index}')}, {expression} && {right})"
        self.replace(match.group(0), f"assign {name} = {expression};")


def build_schema():
    schema = Schema(PORT.read_text())

    # Selection of the mutant
    schema.replace("\n);\n", """
);

  int mutant;

  initial
    if (!$value$plusargs("mutant=%d", mutant))
      mutant = -1;

  function automatic logic mutate(input int first, input logic value);
    return mutant == first ? !value : mutant == first + 1 ? 1'b0 : mutant == first + 2 ? 1'b1 : value;
  endfunction

  function automatic logic invert(input int number, input logic value);
    return mutant == number ? !value : value;
  endfunction
""")

    # Register outputs, bit by bit
    declarations = []
    assigns = []
    for name, width in REGISTERS.items():
        declarations.append(f"  logic [{width - 1}:0] {name}_q;")
        for bit in range(width):
            select = f"[{bit}]" if width > 1 else ""
            assigns.append(f"  assign {name}{select} = mutate({schema.bit(f'{name}{select}')}, {name}_q[{bit}]);")
        schema.text = re.sub(rf"\b{name} <=", f"{name}_q <=", schema.text)
    schema.replace("  // Levels from the core.", "\n".join(declarations) + "\n\n  // Levels from the core.")
    schema.replace("\nendmodule", "\n" + "\n".join(assigns) + "\n\nendmodule")

    # Resets, conditions and constants
    schema.condition("    if (!reset_n)\n      request_pin_q", "!reset_n", "reset of request_pin")
    schema.condition("    if (!reset_n) begin", "!reset_n", "reset of the handshake")
    schema.condition("    if (!request_level) begin", "!request_level", "capture enable")
    schema.condition("      if (forward)", "forward", "condition forward")
    schema.condition("      else if (answer)", "answer", "condition answer of request_level")
    schema.condition("      if (answer)\n        cfg_ack_q", "answer", "condition answer of cfg_ack")
    schema.condition("      else if (!request_pin)", "!request_pin", "condition !request_pin")
    schema.condition("    if (answer && reset_n)\n      cfg_rdata_q", "answer", "condition answer of cfg_rdata")
    schema.condition(" && reset_n)\n      cfg_rdata_q", "reset_n", "condition reset_n of cfg_rdata")
    schema.constant("      request_pin_q <= 1'b0;", "1'b0", "reset value of request_pin")
    schema.constant("      request_level_q <= 1'b0;\n      cfg_ack_q", "1'b0", "reset value of request_level")
    schema.constant("      cfg_ack_q <= 1'b0;\n    end else", "1'b0", "reset value of cfg_ack")
    schema.constant("        request_level_q <= 1'b1;", "1'b1", "request_level set value")
    schema.constant("        request_level_q <= 1'b0;", "1'b0", "request_level clear value")
    schema.constant("        cfg_ack_q <= 1'b1;", "1'b1", "cfg_ack set value")
    schema.constant("        cfg_ack_q <= 1'b0;\n    end\n  end", "1'b0", "cfg_ack clear value")

    # Handshake terms and their and operators
    schema.conjunction("forward")
    schema.conjunction("answer")
    return schema


def verilate(work, top, bench):
    sources = [SOURCE / "rtl" / "dacl_pkg.sv"]
    sources += [path for path in sorted((SOURCE / "rtl").glob("*.sv"))
                if path.name not in ("dacl_pkg.sv", PORT.name)]
    sources += [work / PORT.name] + sorted((SOURCE / "rtl" / "macros").glob("*.sv"))
    sources += sorted((SOURCE / "tb" / "models").glob("*.v")) + [bench]
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "--top-module", top,
               "-Mdir", str(work / top), "-o", top] + [str(path) for path in sources]
    log = work / f"{top}.verilator.log"
    with open(log, "w") as output:
        if subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode != 0:
            raise SystemExit(f"cfg_port_mutants: {top} did not build, see {log}")
    return work / top / top


def passes(command):
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60)
    except subprocess.TimeoutExpired:
        return False
    lines = result.stdout.splitlines()
    return result.returncode == 0 and any(line in ("BENCH PASS", "UNIT PASS") for line in lines) and \
        not any(line.startswith(("ERROR", "BENCH FAIL", "UNIT FAIL")) for line in lines)


def verdict(number, bench, unit, seed):
    """The first run that fails or hangs under the mutant, or None."""
    for run in RUNS:
        if not passes([str(bench), f"+test={run}", "+period_ns=0.909", f"+mutant={number}"]):
            return f"bench {run}"
    if not passes([str(unit), f"+seed={seed}", f"+mutant={number}"]):
        return f"unit seed {seed}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "eco_mutants")
    parser.add_argument("--seed", type=int, default=1, help="seed of the top unit testbench")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", type=int, nargs="*", help="mutant numbers to run")
    arguments = parser.parse_args()

    if not (SOURCE / ".patched").exists():
        raise SystemExit(f"cfg_port_mutants: no patched copy in {SOURCE}, run make eco-source")
    schema = build_schema()
    arguments.work.mkdir(parents=True, exist_ok=True)
    (arguments.work / PORT.name).write_text(schema.text)
    with concurrent.futures.ThreadPoolExecutor(2) as pool:
        bench = pool.submit(verilate, arguments.work, "pewsey_dacl_tb", SOURCE / "tb" / "pewsey_dacl_tb.sv")
        unit = pool.submit(verilate, arguments.work, "dacl_top_tb", SOURCE / "tb" / "unit" / "dacl_top_tb.sv")
        bench, unit = bench.result(), unit.result()

    # With no mutant on, every run must pass
    failed = verdict(-1, bench, unit, arguments.seed)
    if failed:
        raise SystemExit(f"cfg_port_mutants: {failed} fails with no mutant on")

    numbers = arguments.only if arguments.only is not None else range(len(schema.mutants))
    killed = 0
    equivalent = 0
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        verdicts = pool.map(lambda number: verdict(number, bench, unit, arguments.seed), numbers)
        for number, killer in zip(numbers, verdicts):
            name = schema.mutants[number]
            if killer:
                killed += 1
                line = f"killed by {killer}"
            elif name in EQUIVALENT:
                equivalent += 1
                line = f"equivalent: {EQUIVALENT[name]}"
            else:
                line = "SURVIVED"
            print(f"{number:3d}  {name:48s} {line}", flush=True)
    survivors = len(numbers) - killed - equivalent
    print(f"{len(numbers)} mutants, {killed} killed, {equivalent} equivalent, {survivors} survived")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
