#!/usr/bin/env python3
# ============================================================================
# scan_lengths.py : chain lengths from the shift run against the stitch
# ============================================================================
"""Usage: scan_lengths.py LEVEL SHIFT_LOG FOLDER

FOLDER holds the copies that the run was made from, LEVEL.v and
LEVEL.chains.txt for each level in the run. Each chain must return the
driven bits after as many cycles as its stitch record has flip-flops,
inverted when that count is odd (SDFH has only QN), and hold at most
1,000 flip-flops. Each record must name the scan flip-flops of its own
netlist, all of them and no others.
"""

import re
import sys

LOG_CHAINS = 13
READER_CHAINS = 20
READERS = 4
TOP_CHAINS = 2
CHAIN_LIMIT = 1000
SCAN_FLOP = re.compile(r"^\s*SDFH\w*_ASAP7_75t_(?:R|L|SL)\s+\\?(\S+)\s*\(", re.M)


class CheckError(Exception):
    pass


def read_text(path):
    try:
        return open(path).read()
    except FileNotFoundError:
        raise CheckError(f"missing {path}")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def read_record(folder, level):
    """Chain lengths of a level's stitch record, checked against its netlist."""
    path = f"{folder}/{level}.chains.txt"
    lengths, named = {}, set()
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) < 3 or words[0] != "chain":
            raise CheckError(f"unparsed line in {path}: {line[:60]}")
        if int(words[2]) != len(words) - 3:
            raise CheckError(f"{path}: chain {words[1]} counts {words[2]} but names {len(words) - 3} flops")
        lengths[int(words[1])] = int(words[2])
        named.update(word.replace("\\", "") for word in words[3:])

    netlist = set(SCAN_FLOP.findall(read_text(f"{folder}/{level}.v")))
    unknown = named - netlist
    if unknown:
        raise CheckError(f"{path} names {len(unknown)} flops that {level}.v lacks, such as {min(unknown)}")
    if len(netlist) != len(named):
        raise CheckError(f"{level}.v holds {len(netlist)} scan flops, its record {len(named)}")
    return lengths


def expected_lengths(level, folder):
    if level == "cfe_log":
        return read_record(folder, "cfe_log"), LOG_CHAINS
    if level == "cfe_reader":
        return read_record(folder, "cfe_reader"), READER_CHAINS
    log = read_record(folder, "cfe_log")
    reader = read_record(folder, "cfe_reader")
    top = read_record(folder, "cfe_top")
    own_first = LOG_CHAINS + READERS * READER_CHAINS
    if sorted(top) != list(range(own_first, own_first + TOP_CHAINS)):
        raise CheckError(f"the top's record names chains {sorted(top)}, not {own_first} and {own_first + 1}")
    if sorted(log) != list(range(LOG_CHAINS)) or sorted(reader) != list(range(READER_CHAINS)):
        raise CheckError("a partition's stitch record does not hold its chain count")
    expected = dict(top)
    for port in range(LOG_CHAINS):
        expected[port] = log[port]
    for copy in range(READERS):
        for chain in range(READER_CHAINS):
            expected[LOG_CHAINS + copy * READER_CHAINS + chain] = reader[chain]
    return expected, own_first + TOP_CHAINS


def main():
    level, log_path, folder = sys.argv[1:4]
    expected, count = expected_lengths(level, folder)
    if sorted(expected) != list(range(count)):
        raise CheckError(f"the stitch record holds chains {min(expected)} to {max(expected)}, not 0 to {count - 1}")

    text = read_text(log_path)
    measured = {}
    for match in re.finditer(r"^chain (\d+) (?:length (\d+) (inverted|true)|broken)$", text, re.M):
        measured[int(match.group(1))] = (int(match.group(2)), match.group(3) == "inverted") if match.group(2) else None
    if not re.search(rf"^scan shift: {count} chains, \d+ broken$", text, re.M):
        raise CheckError(f"{log_path} has no summary line for {count} chains")

    faults = []
    print(f"{'chain':>5}  {'record':>6}  {'shifted':>7}  polarity")
    for chain in range(count):
        length = expected[chain]
        found = measured.get(chain)
        if found is None:
            print(f"{chain:>5}  {length:>6}  {'broken':>7}")
            faults.append(f"chain {chain} does not return the driven bits")
            continue
        shifted, inverted = found
        print(f"{chain:>5}  {length:>6}  {shifted:>7}  {'inverted' if inverted else 'true'}")
        if shifted != length:
            faults.append(f"chain {chain} shifts in {shifted} cycles, its record has {length} flops")
        if inverted != bool(length % 2):
            faults.append(f"chain {chain} of {length} flops returns {'inverted' if inverted else 'true'} bits")
        if length > CHAIN_LIMIT:
            faults.append(f"chain {chain} holds {length} flops, over {CHAIN_LIMIT}")

    lengths = [expected[chain] for chain in range(count)]
    for fault in faults:
        print(f"{level}: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"scan shift {level}: {verdict}, {count} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(lengths)} in all, {len(faults)} {'fault' if len(faults) == 1 else 'faults'}")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan shift {sys.argv[1]}: FAIL, {error}")
        sys.exit(1)
