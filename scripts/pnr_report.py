"""Reading of one nextpnr run: its JSON report and its log."""
import json
import pathlib
import re

HOLD = re.compile(r"(\d+) Hold/min time violations")
FMAX = re.compile(r"Max frequency for clock '([^']+)': ([0-9.]+) MHz")
CROSSING = re.compile(r"Max delay (\S+ \S+|<async>)\s+-> (\S+ \S+|<async>)\s*: ([0-9.]+) ns")
UTILIZATION = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL")


def period(end, periods):
    """Period in ns of a crossing end such as 'posedge $glbnet$clk_sys62', or None."""
    for clock, value in periods.items():
        if clock in end:
            return value
    return None


def crossings(text, periods, windows=None):
    """Routed delay of each clock-to-clock pair from nextpnr's last report.
    A pair in `windows` ((start clock, end clock): ns) is bounded by its own
    window and must be in the report; any other pair is bounded by the
    period of the faster clock it touches."""
    # nextpnr reports after placement and again after routing, so a pair's
    # figure counts only when it is in the last report.
    delays, report_ended = {}, False
    for line in text.splitlines():
        if FMAX.search(line) and report_ended:
            delays, report_ended = {}, False
        match = CROSSING.search(line)
        if match:
            start, end, delay = match.groups()
            delays[(start, end)] = float(delay)
            report_ended = True

    windows = windows or {}
    lines, met = [], True
    for (start, end), delay in sorted(delays.items()):
        bound = next((value for (first, second), value in windows.items() if first in start and second in end), None)
        if bound is not None and not (start.startswith("posedge") and end.startswith("posedge")):
            lines.append(f"  crossing {start} -> {end}: {delay:.2f} ns, its window is for rising edges only")
            met = False
            continue
        if bound is None:
            bounds = [value for value in (period(start, periods), period(end, periods)) if value]
            if not bounds:
                lines.append(f"  crossing {start} -> {end}: {delay:.2f} ns, no clock period to bound it")
                met = False
                continue
            bound = min(bounds)
        ok = delay <= bound
        met &= ok
        lines.append(f"  crossing {start} -> {end}: {delay:.2f} ns against {bound:.2f} ns "
                     f"{'met' if ok else 'MISSED'}")

    for (start_clock, end_clock), bound in sorted(windows.items()):
        if not any(start_clock in start and end_clock in end for start, end in delays):
            lines.append(f"  crossing {start_clock} -> {end_clock}: not in the report, bound {bound:.2f} ns")
            met = False
    return lines, met


# The Gray bits of the sample count offset every capture, so their routes
# into the first synchronizer stage are bounded (design specification,
# Placement across resets).
GRAY_SINK = "count_sync.gray_meta"
GRAY_BITS = 48
GRAY_BOUND = 3.0
DATA_PORTS = ("DI", "M")        # a flip-flop's reset and clock enable are not the Gray bits


def gray_routes(data, sink=GRAY_SINK, bits=GRAY_BITS, bound=GRAY_BOUND):
    """Routed delay of each Gray bit into its first synchronizer stage, from
    the report's detailed net timings."""
    if "detailed_net_timings" not in data:
        return ["  Gray bits: the report has no net timings"], False
    delays = []
    for net in data["detailed_net_timings"]:
        for endpoint in net.get("endpoints", []):
            cell = endpoint.get("cell", "")
            if (cell == sink or cell.startswith(sink + "_")) and endpoint.get("port") in DATA_PORTS:
                delay = endpoint.get("delay")
                delays.append(max(delay) if isinstance(delay, list) else float(delay))
    if len(delays) != bits:
        return [f"  Gray bits into {sink}: {len(delays)} routes found, {bits} expected"], False
    met = max(delays) <= bound
    return [f"  Gray bits into {sink}: {bits} routes, {min(delays):.2f} to {max(delays):.2f} ns "
            f"against {bound:.2f} ns {'met' if met else 'MISSED'}"], met


FLOORPLAN_PLACED = re.compile(r"floorplan placed: (\d+) constrained cells, (\d+) outside their regions")


def floorplan_lines(folder):
    """The placed check of flow/floorplan_check.py: every constrained cell
    inside its region. A missing or unfinished report fails."""
    report = pathlib.Path(folder) / "floorplan.txt"
    if not report.exists():
        return ["  floorplan: no report"], False
    text = report.read_text()
    errors = [line for line in text.splitlines() if "ERROR" in line]
    match = FLOORPLAN_PLACED.search(text)
    if errors or not match:
        return ["  floorplan: " + (errors[0] if errors else "placement never checked")], False
    constrained, outside = int(match.group(1)), int(match.group(2))
    ok = constrained > 0 and outside == 0
    return [f"  floorplan: {constrained} constrained cells, {outside} outside their regions "
            f"{'met' if ok else 'MISSED'}"], ok


def read_run(folder, clocks, returncode, periods=None, gray=False, floorplan=False, windows=None):
    """Return (lines, met). Every clock in `clocks` (name: MHz) must be timed
    and met; nextpnr prints a hold count only when it is not zero, so the log
    must also show the final timing report for the absence to count."""
    folder = pathlib.Path(folder)
    lines, met = [], returncode == 0
    if floorplan:
        lines, met = floorplan_lines(folder)
        met &= returncode == 0
    report, log = folder / "report.json", folder / "nextpnr.log"
    if not report.exists() or not log.exists():
        return lines + [f"  missing {'report.json' if not report.exists() else 'nextpnr.log'}"], False
    data = json.loads(report.read_text())
    text = log.read_text(errors="replace")

    timed = {}
    for clock, entry in data.get("fmax", {}).items():
        timed[clock] = entry["achieved"]
    for clock, mhz in clocks.items():
        matches = [name for name in timed if clock in name]
        if not matches:
            lines.append(f"  {clock}: not timed in the report")
            met = False
            continue
        achieved = min(timed[name] for name in matches)
        ok = achieved >= mhz
        met &= ok
        lines.append(f"  {clock}: {achieved:.2f} MHz against {mhz:.2f} MHz {'met' if ok else 'MISSED'}")

    if not FMAX.search(text):
        lines.append("  hold: unknown, the log has no final timing report")
        met = False
    else:
        counts = [int(count) for count in HOLD.findall(text)]
        if counts:
            lines.append(f"  hold: {counts[-1]} min-delay violations reported")
            met = False
        else:
            lines.append("  hold: no min-delay violation reported (global clock skew taken as zero)")

    if periods or windows:
        crossing_lines, crossing_met = crossings(text, periods or {}, windows)
        lines += crossing_lines
        met &= crossing_met

    if gray:
        gray_lines, gray_met = gray_routes(data)
        lines += gray_lines
        met &= gray_met

    for kind in UTILIZATION:
        entry = data.get("utilization", {}).get(kind)
        if entry:
            lines.append(f"  {kind}: {entry['used']} of {entry['available']}")
    return lines, met
