#!/usr/bin/env python3

import argparse
import collections
import os
import re
import shlex
import subprocess
import sys

CHAINS = 8
DOMAINS = ["core", "pkt", "cell", "reg"]
CHAIN_LINE = re.compile(r"^(\d+) (\d+) (\w+) (\S+)$")
RESULT_LINE = re.compile(r"^chain (\d+) length (\d+) (matched (\d+) bits|FAILED: .*)$")


class Failed(Exception):
    pass


def read_chains(path):
    if not os.path.exists(path):
        raise Failed(f"{path} is missing")
    positions = collections.defaultdict(list)
    domains = collections.defaultdict(set)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = CHAIN_LINE.match(line)
            if not match:
                raise Failed(f"{path}:{number} cannot be read: {line}")
            chain, position, domain = int(match.group(1)), int(match.group(2)), match.group(3)
            positions[chain].append(position)
            domains[chain].add(domain)
    lengths = {}
    for chain in range(CHAINS):
        if chain not in positions:
            raise Failed(f"chain {chain} is not in {path}")
        if sorted(positions[chain]) != list(range(len(positions[chain]))):
            raise Failed(f"chain {chain} in {path} has gaps or repeats in its positions")
        if len(domains[chain]) != 1:
            raise Failed(f"chain {chain} spans the domains {sorted(domains[chain])}")
        lengths[chain] = len(positions[chain])
    extra = sorted(set(positions) - set(range(CHAINS)))
    if extra:
        raise Failed(f"{path} names chains beyond {CHAINS - 1}: {extra}")
    return lengths, {chain: domains[chain].pop() for chain in lengths}


def simulate(args, lengths):
    inputs = [os.path.join(args.cells, "primitives.v"), os.path.join(args.cells, "sky130_fd_sc_hd.v")]
    inputs += args.models + [args.netlist, args.bench]
    for path in inputs:
        if not os.path.exists(path):
            raise Failed(f"{path} is missing")
    # Flip-flops get a clock-to-output of one unit so that a register behind
    # more clock buffers than its predecessor cannot take the new value in
    # the same time step. Gates and the tree stay at zero delay.
    command = shlex.split(args.simulator) + ["-DFUNCTIONAL", "-DUNIT_DELAY=#1"] + inputs
    command += ["--top", "scan_shift_tb"] + [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
    os.makedirs(os.path.dirname(args.log) or ".", exist_ok=True)
    with open(args.log, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(args.log) as log:
        return status, log.read().splitlines()


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of every chain of a stitched netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order written by the scan stitch")
    parser.add_argument("--simulator", required=True, help="simulator command, without files")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="+", required=True, help="SRAM models")
    parser.add_argument("--bench", default="checks/scan_shift_tb.sv")
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    try:
        if not args.netlist:
            raise Failed("no netlist given")
        lengths, domains = read_chains(args.chains)
        status, lines = simulate(args, lengths)

        results = {}
        for line in lines:
            match = RESULT_LINE.match(line.strip())
            if match:
                chain = int(match.group(1))
                results[chain] = match.group(4) is not None and int(match.group(2)) == lengths[chain]
                if not results[chain]:
                    print(line.strip())
        missing = [chain for chain in range(CHAINS) if chain not in results]
        if missing:
            raise Failed(f"the simulation gave no result for chains {missing} (exit {status}, see {args.log})")

        by_domain = collections.defaultdict(list)
        for chain in range(CHAINS):
            by_domain[domains[chain]].append(str(lengths[chain]))
        summary = " ".join(f"{domain} {'/'.join(by_domain[domain])}" for domain in DOMAINS if domain in by_domain)
        others = sorted(set(by_domain) - set(DOMAINS))
        if others:
            raise Failed(f"chains on unknown domains {others}")
        failed = [chain for chain in range(CHAINS) if not results[chain]]
        if failed:
            raise Failed(f"chains {failed} do not shift their length; lengths {summary}")
        if status != 0:
            raise Failed(f"the simulation ended with exit {status}, see {args.log}")
        print(f"CHECK scan_shift PASS {CHAINS} chains, {sum(lengths.values())} flip-flops, "
              f"lengths {summary} ({os.path.basename(args.netlist)})")
        return 0
    except Failed as error:
        print(f"CHECK scan_shift FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
