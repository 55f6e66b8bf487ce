#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_trace.py  Chains of clock cells above the earliest and latest sinks
# ---------------------------------------------------------------------------
# Reads the file that clock_trace.tcl writes and prints, for the whole block
# and for each slice, the spread of the sink arrivals and the cells above the
# latest and earliest sinks: each cell with its master, the number of pins
# its output drives and its input and output arrivals. A diagnostic, not a
# check; it fails only on a file it cannot read whole.
import argparse
import collections
import sys


def read_trace(path):
    sinks = []
    out_pin = {}      # net -> driving clock-cell output pin
    in_pin = {}       # cell -> input pin
    arrival = {}      # pin -> ps
    master = {}       # cell -> master
    net_of = {}       # pin -> net
    loads = collections.Counter()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields and fields[0] == "S" and len(fields) == 5:
                _, pin, cell_master, time, net = fields
                sinks.append((float(time), pin, cell_master, net))
                loads[net] += 1
            elif fields and fields[0] == "C" and len(fields) == 6:
                _, pin, cell_master, time, direction, net = fields
                cell = pin.rsplit("/", 1)[0]
                arrival[pin] = float(time)
                master[cell] = cell_master
                net_of[pin] = net
                if direction == "out":
                    out_pin[net] = pin
                else:
                    in_pin[cell] = pin
                    loads[net] += 1
            else:
                sys.exit(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
    if not sinks:
        sys.exit(f"{path}: no sinks")
    return sinks, out_pin, in_pin, arrival, master, net_of, loads


def chain(net, trace):
    _, out_pin, in_pin, arrival, master, net_of, loads = trace
    cells = []
    seen = set()
    while net in out_pin and net not in seen:
        seen.add(net)
        pin = out_pin[net]
        cell = pin.rsplit("/", 1)[0]
        source = in_pin.get(cell)
        short = cell.rsplit("/", 1)[-1].replace("clkbuf_", "")
        kind = master[cell].replace("_ASAP7_75t_L", "").replace("_ASAP7_75t_R", "")
        fanout = loads[net]
        if source is None:
            cells.append(f"{short} {kind} fo{fanout} ?>{arrival[pin]:.0f}")
            break
        cells.append(f"{short} {kind} fo{fanout} {arrival[source]:.0f}>{arrival[pin]:.0f}")
        net = net_of[source]
    return " | ".join(cells)


def spread(label, sinks, trace, count):
    sinks = sorted(sinks)
    times = [s[0] for s in sinks]
    n = len(times)
    print(f"{label}: {n} sinks, {times[0]:.1f} to {times[-1]:.1f} ps (skew {times[-1] - times[0]:.1f}),"
          f" 1% {times[n // 100]:.1f}, median {times[n // 2]:.1f}, 99% {times[n * 99 // 100]:.1f}")
    for title, picked in (("latest", sinks[::-1]), ("earliest", sinks)):
        print(f"  {title}:")
        shown = set()
        for time, pin, cell_master, net in picked:
            if net in shown:
                continue
            shown.add(net)
            print(f"    {time:6.1f} {pin} ({cell_master})")
            print(f"           {chain(net, trace)}")
            if len(shown) == count:
                break


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace")
    parser.add_argument("--count", type=int, default=3, help="leaf nets shown at each end")
    args = parser.parse_args()
    trace = read_trace(args.trace)
    sinks = trace[0]
    spread("core_clk", sinks, trace, args.count)
    top = [s for s in sinks if "/" not in s[1].rsplit("/", 1)[0]]
    if top:
        spread("top registers", top, trace, args.count)
    slices = collections.defaultdict(list)
    for sink in sinks:
        head = sink[1].split("/", 1)[0]
        if head.startswith("g_slice["):
            slices[head].append(sink)
    for name in sorted(slices):
        spread(name, slices[name], trace, 1)


if __name__ == "__main__":
    main()
