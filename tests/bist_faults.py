#!/usr/bin/env python3
"""BIST runs with stuck-at cells, judged from the packets read back over the upstream link"""

import argparse
import collections
import re
import sys

MACROS = ["COEF", "FFT0", "FFT1", "TRK0", "TRK1", "TRK2", "TRK3", "RAW0", "RAW1"]
SHAPES = [(256, 32)] * 3 + [(512, 64)] * 6
ADDR_STATUS = 0x0002
ADDR_BIST_FAILS = 0x0011


def read_faults(path):
    faults = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) not in (5, 6):
                raise ValueError(f"{path}:{number}: unparsed line")
            run, macro, address, bit, value = int(fields[0]), int(fields[1]), int(fields[2], 16), int(fields[3]), \
                int(fields[4])
            address_mask = int(fields[5], 16) if len(fields) == 6 else 0x1FF
            words, width = SHAPES[macro]
            if address >= words or bit >= width or value not in (0, 1) or address_mask > 0x1FF:
                raise ValueError(f"{path}:{number}: no such cell in {MACROS[macro]}")
            faults.setdefault(run, []).append((macro, address, bit, value, address_mask))
    return faults


def fault_addresses(fault):
    """Addresses of the macro that the fault's address and mask select."""
    macro, address, _bit, _value, address_mask = fault
    words, _width = SHAPES[macro]
    return [word for word in range(words) if word & address_mask == address & address_mask]


def background_word(address, background, width):
    if background == 0:
        return 0
    return (1 << width) - 1 if ((address >> 1) & 1) == (address & 1) else 0


def expected_logs(mask, faults):
    """Failing reads of March C- in the order the BIST makes them."""
    logs = []
    for macro in range(9):
        if not mask >> macro & 1:
            continue
        _words, width = SHAPES[macro]
        ones = (1 << width) - 1
        stuck = [(fault, set(fault_addresses(fault))) for fault in faults if fault[0] == macro]
        addresses = sorted(set().union(*(cells for _fault, cells in stuck)))
        for background in (0, 1):
            for element in range(1, 6):
                complement = element in (2, 4)
                order = reversed(addresses) if element in (3, 4) else addresses
                for address in order:
                    good = background_word(address, background, width) ^ (ones if complement else 0)
                    value = good
                    for (_macro, _address, bit, stuck_value, _mask), cells in stuck:
                        if address in cells:
                            value = value | 1 << bit if stuck_value else value & ~(1 << bit)
                    if value != good:
                        logs.append((macro, element, background, address, value ^ good))
    return logs


def read_log(path):
    runs = {}
    echoed = {}
    errors = []
    end = None
    for line in open(path):
        match = re.match(r"BIST RUN (\d+) mask ([0-9a-f]+)", line)
        if match:
            runs[int(match.group(1))] = {"mask": int(match.group(2), 16), "packets": []}
            continue
        match = re.match(r"BIST FAULT (\d+) macro (\d+) address ([0-9a-f]+) mask ([0-9a-f]+) bit (\d+) stuck-at-(\d)",
                         line)
        if match:
            run, macro, address, address_mask, bit, value = match.groups()
            echoed.setdefault(int(run), []).append((int(macro), int(address, 16), int(bit), int(value),
                                                    int(address_mask, 16)))
            continue
        match = re.match(r"BIST PACKET (\d+) ([0-9a-fx]+)\s*$", line)
        if match:
            runs.setdefault(int(match.group(1)), {"mask": None, "packets": []})["packets"].append(match.group(2))
            continue
        if line.startswith("BIST ERROR") or "Error" in line or "error:" in line:
            errors.append(line.strip())
        match = re.match(r"BIST END (\d+) runs", line)
        if match:
            end = int(match.group(1))
    return runs, echoed, errors, end


def decode(text):
    if "x" in text or len(text) % 2:
        raise ValueError(f"unknown bytes in packet {text}")
    return bytes.fromhex(text)


def cell_name(macro, address, bit):
    return f"{MACROS[macro]} address 0x{address:03x} bit {bit}"


def fault_name(macro, address, bit, address_mask):
    if address_mask == 0x1FF:
        return cell_name(macro, address, bit)
    if address_mask == 0:
        return f"{MACROS[macro]} bit {bit} of every address"
    return f"{MACROS[macro]} addresses 0x{address:03x} mask 0x{address_mask:03x} bit {bit}"


def judge_run(run, record, faults):
    failed = False
    mask = record["mask"]
    logs = expected_logs(mask, faults)
    count = min(len(logs), 0xFFFF)
    bist_packets = []
    reads = {}
    for text in record["packets"]:
        packet = decode(text)
        if packet[0] in (0x04, 0x05):
            bist_packets.append(packet)
        elif packet[0] == 0x02 and len(packet) == 7:
            reads[int.from_bytes(packet[1:3], "big")] = int.from_bytes(packet[3:7], "big")
        else:
            print(f"FAIL run {run}: unexpected packet {text}")
            failed = True

    # every cell that the log packets name, with its failing reads
    reported = {}
    for packet in bist_packets:
        if packet[0] != 0x04 or len(packet) != 12:
            continue
        macro = packet[1] >> 4
        address = int.from_bytes(packet[2:4], "big")
        bits = int.from_bytes(packet[4:12], "big")
        for bit in range(64):
            if bits >> bit & 1:
                key = (macro, address, bit)
                reported[key] = reported.get(key, 0) + 1
    wanted = {}
    for macro, element, background, address, bits in logs:
        for bit in range(64):
            if bits >> bit & 1:
                wanted[(macro, address, bit)] = wanted.get((macro, address, bit), 0) + 1

    for fault in faults:
        macro, address, bit, value, address_mask = fault
        keys = [(macro, cell, bit) for cell in fault_addresses(fault)]
        seen = sum(reported.get(key, 0) for key in keys)
        due = sum(wanted.get(key, 0) for key in keys)
        line = (f"run {run}: {fault_name(macro, address, bit, address_mask)} stuck-at-{value}: "
                f"{seen} failing reads reported, {due} expected")
        if seen == 0:
            print(f"FAIL {line}, the fault is missing")
            failed = True
        elif seen != due:
            print(f"FAIL {line}")
            failed = True
        else:
            print(line)
    extra = sorted(key for key in reported if key not in wanted)
    for key in extra[:10]:
        print(f"FAIL run {run}: {cell_name(*key)} reported in {reported[key]} failing reads, but no fault was injected")
    if extra:
        failed = True

    # count failing reads that no log packet carries, and log packets that no read explains
    expected = [bytes([0x04, macro << 4 | element << 1 | background]) + address.to_bytes(2, "big")
                + bits.to_bytes(8, "big") for macro, element, background, address, bits in logs]
    log_packets = collections.Counter(packet for packet in bist_packets if packet[0] == 0x04)
    missing = collections.Counter(expected) - log_packets
    surplus = log_packets - collections.Counter(expected)
    lost = sum(missing.values())
    if lost or surplus:
        first = "none"
        if missing:
            macro, element, background, address, bits = logs[min(expected.index(packet) for packet in missing)]
            first = (f"{MACROS[macro]} element {element} background {background} address 0x{address:03x} "
                     f"mask {bits:016x}")
        print(f"FAIL run {run}: {lost} of {len(logs)} failing reads lost from the log, "
              f"{sum(surplus.values())} packets not expected, first lost {first}")
        failed = True

    # the packets in order: logs, then done
    expected.append(bytes([0x05]) + count.to_bytes(2, "big"))
    if bist_packets != expected:
        index = next((index for index, pair in enumerate(zip(bist_packets, expected)) if pair[0] != pair[1]),
                     min(len(bist_packets), len(expected)))
        seen = bist_packets[index].hex() if index < len(bist_packets) else "nothing"
        want = expected[index].hex() if index < len(expected) else "nothing"
        print(f"FAIL run {run}: {len(bist_packets)} BIST packets for {len(expected)} expected, "
              f"packet {index} is {seen}, expected {want}")
        failed = True

    # result registers read back after the done packet
    fails = reads.get(ADDR_BIST_FAILS)
    status = reads.get(ADDR_STATUS)
    if fails != count:
        print(f"FAIL run {run}: BIST_FAILS reads {fails}, expected {count}")
        failed = True
    if status is None or (status >> 3 & 1) != (count > 0) or not status >> 6 & 1 or status >> 5 & 1:
        print(f"FAIL run {run}: STATUS reads {status if status is None else hex(status)}, expected bist_done set, "
              f"bist_busy clear and bist_fail {int(count > 0)}")
        failed = True
    macros = " ".join(MACROS[macro] for macro in range(9) if mask >> macro & 1)
    cells = sum(len(fault_addresses(fault)) for fault in faults)
    status_text = "none" if status is None else f"0x{status:04x}"
    print(f"run {run}: {macros}; {cells} stuck-at cells, {len(bist_packets) - 1} log packets, "
          f"done with {count} failing reads, BIST_FAILS {fails}, STATUS {status_text}")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("faults", help="stuck-at cells: run, macro, address (hex), bit, value and an optional "
                        "address mask (hex) a line")
    parser.add_argument("log", help="log of the BIST runs")
    parser.add_argument("--runs", type=int, required=True, help="runs expected in the log")
    args = parser.parse_args()
    try:
        faults = read_faults(args.faults)
        runs, echoed, errors, end = read_log(args.log)
        failed = False
        for error in errors[:10]:
            print(f"FAIL {error}")
        if errors:
            failed = True
        if end != args.runs:
            print(f"FAIL the log ends after {end} of {args.runs} runs")
            failed = True
        unused = sorted(run for run in faults if run >= args.runs)
        if unused:
            print(f"FAIL faults listed for runs {unused}, beyond the {args.runs} runs")
            failed = True
        for run in range(args.runs):
            injected, listed = echoed.get(run, []), faults.get(run, [])
            if sorted(injected) != sorted(listed):
                print(f"FAIL run {run}: the testbench injected {injected}, the list has {listed}")
                failed = True
            if run not in runs or runs[run]["mask"] is None:
                print(f"FAIL run {run}: not in the log")
                failed = True
                continue
            failed |= judge_run(run, runs[run], faults.get(run, []))
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
