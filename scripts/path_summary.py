import argparse
import re
import sys

ROW = re.compile(r"^\s*(?:(?P<cap>-?\d+\.\d+)\s+)?(?:(?P<slew>-?\d+\.\d+)\s+)?(?P<delay>-?\d+\.\d+)\s+(?P<time>-?\d+\.\d+)\s+[v^]\s+(?P<pin>\S+)\s+\((?P<cell>[^)]*)\)")
LABEL = re.compile(r"^\s*(?P<delay>-?\d+\.\d+)\s+(?P<time>-?\d+\.\d+)\s+(?:[v^]\s+)?(?P<label>[a-z][a-z_ ]+[a-z])")
EDGE = re.compile(r"^\s*(?P<delay>-?\d+\.\d+)\s+(?P<time>-?\d+\.\d+)\s+clock (?P<clock>\S+) \((rise|fall) edge\)")


class SummaryError(Exception):
    pass


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def worst_paths(path, count=5):
    with open(path) as log:
        lines = log.read().splitlines()
    found = {"max": [], "min": []}
    side = None
    for number, line in enumerate(lines):
        if line.startswith("worst slack "):
            side = line.split()[2]
        elif side in found and line.startswith("Startpoint:") and len(found[side]) < count:
            found[side].append(number)
    if any(len(starts) < count for starts in found.values()):
        raise SummaryError(f"{path}: fewer than {count} max and min paths")
    return {side: [summarize(lines, start, path) for start in starts] for side, starts in found.items()}


def summarize(lines, start, path):
    startpoint = lines[start].split(":", 1)[1].split()[0]
    end_line = next(i for i in range(start, len(lines)) if lines[i].startswith("Endpoint:"))
    endpoint = lines[end_line].split(":", 1)[1].split()[0]
    arrival = next(i for i in range(end_line, len(lines)) if lines[i].strip().endswith("data arrival time"))
    slack_line = next(i for i in range(arrival, len(lines)) if "slack (" in lines[i])
    required = next(i for i in range(arrival + 1, slack_line) if lines[i].strip().endswith("data required time"))
    slack = float(lines[slack_line].split()[0])

    # launch: clock edge, clock network to the startpoint, then the data path
    launch_edge = None
    rows = []
    external = 0.0
    for line in lines[end_line:arrival]:
        if launch_edge is None and (match := EDGE.match(line)):
            launch_edge = float(match["time"])
        elif match := ROW.match(line):
            rows.append((match["pin"], float(match["delay"]), float(match["time"])))
        elif (match := LABEL.match(line)) and match["label"] == "input external delay":
            external += float(match["delay"])
    if not rows:
        raise SummaryError(f"{path}:{start + 1}: launch section not parsed")
    if launch_edge is None:
        launch_edge = 0.0
    begin = next((i for i, row in enumerate(rows) if instance(row[0]) == startpoint or row[0] == startpoint), None)
    if begin is None:
        raise SummaryError(f"{path}:{start + 1}: startpoint {startpoint} not in its path")
    launch_latency = rows[begin][2] - launch_edge - external
    cell = 0.0
    wire = 0.0
    for previous, row in zip(rows[begin:], rows[begin + 1:]):
        if instance(row[0]) == instance(previous[0]):
            cell += row[1]
        else:
            wire += row[1]

    # capture: clock edge and network to the endpoint, then the check's terms
    capture_edge = None
    capture_rows = []
    terms = {}
    for line in lines[arrival + 1:required]:
        if capture_edge is None and (match := EDGE.match(line)):
            capture_edge = float(match["time"])
        elif match := ROW.match(line):
            capture_rows.append((match["pin"], float(match["delay"]), float(match["time"])))
        elif match := LABEL.match(line):
            terms[match["label"]] = float(match["delay"])
    if capture_edge is None and not ({"max_delay", "min_delay"} & set(terms)):
        raise SummaryError(f"{path}:{arrival + 1}: capture section not parsed")
    if capture_edge is None:
        capture_edge = 0.0
    capture_latency = (capture_rows[-1][2] - capture_edge) if capture_rows else 0.0
    check = next((value for label, value in terms.items() if label.startswith("library ")), 0.0)
    external += terms.get("output external delay", 0.0)
    return {
        "start": startpoint, "end": endpoint, "slack": slack,
        "launch": launch_latency, "capture": capture_latency, "external": external,
        "cell": cell, "wire": wire,
        "uncertainty": terms.get("clock uncertainty", 0.0),
        "crpr": terms.get("clock reconvergence pessimism", 0.0),
        "check": check,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="MODE_CORNER.log files of scripts/paths.tcl")
    args = parser.parse_args()
    print(f"{'mode':7} {'corner':6} {'check':7} {'slack':>7} {'launch':>7} {'capture':>7} {'cell':>7} {'wire':>7} "
          f"{'port':>7} {'unc':>6} {'crpr':>6} {'lib':>6}  startpoint -> endpoint")
    failed = False
    for log in args.logs:
        try:
            mode, corner = log.rsplit("/", 1)[-1].removesuffix(".log").split("_", 1)
            paths = worst_paths(log)
        except (OSError, SummaryError, StopIteration, ValueError) as error:
            print(f"FAIL {log}: {error or 'report section missing'}")
            failed = True
            continue
        for side, word in (("max", "setup"), ("min", "hold")):
            for rank, p in enumerate(paths[side], 1):
                print(f"{mode:7} {corner:6} {word + ' ' + str(rank):7} {p['slack']:7.4f} {p['launch']:7.3f} "
                      f"{p['capture']:7.3f} {p['cell']:7.3f} {p['wire']:7.3f} {p['external']:7.2f} "
                      f"{p['uncertainty']:6.3f} {p['crpr']:6.3f} {p['check']:6.3f}  {p['start']} -> {p['end']}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
