"""Summarize the read time probes by acceptance phase."""
import re, sys, collections
for path in sys.argv[1:]:
    rows = collections.defaultdict(list)
    bad = 0
    for line in open(path):
        m = re.match(r"LAT (\w+) phase (\d+) cycles (\d+) ns (\d+) responded (\d) error (\d) data (\d+)", line)
        if m:
            kind, phase, cycles = m.group(1), int(m.group(2)), int(m.group(3))
            if m.group(5) != "1" or m.group(6) != "0":
                bad += 1
            rows[kind].append((phase, cycles))
        m = re.match(r"FREE (\w+) phase (\d+) cycles (\d+)", line)
        if m:
            rows["free_" + m.group(1)].append((int(m.group(2)), int(m.group(3))))
    print(path, "responses missing or with error:", bad)
    for kind, r in rows.items():
        hist = collections.Counter(c for _, c in r)
        print(f"  {kind}: {len(r)} reads, cycles {dict(sorted(hist.items()))}, min {min(hist)*20} ns max {max(hist)*20} ns")
        for c in sorted(hist):
            ph = sorted(p for p, cc in r if cc == c)
            # ranges of phases
            ranges = []
            for p in ph:
                if ranges and p - ranges[-1][1] <= 10:
                    ranges[-1][1] = p
                else:
                    ranges.append([p, p])
            print(f"    {c} cycles at phases (ps): " + ", ".join(f"{a}-{b}" if a != b else f"{a}" for a, b in ranges[:12]) + (" ..." if len(ranges) > 12 else ""))
