"""Max and min Liberty models of txs from write_timing_model's model and the arrivals measured beside it."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"views: FAIL: {message}")
    sys.exit(1)


def read_arrivals(path):
    clocks, arrivals = {}, {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "clock" and len(fields) == 4:
            clocks[fields[1]] = (float(fields[2]), float(fields[3]))
        elif fields[0] == "arrival" and len(fields) == 6:
            port, load, min_max, edge, time = fields[1:]
            arrivals[(port, round(float(load), 5), min_max, edge)] = float(time)
        else:
            fail(f"unparsed line {number} in {path}: {line}")
    if not clocks or not arrivals:
        fail(f"{path} holds no clocks or no arrivals")
    return clocks, arrivals


def blocks(text, opening):
    """(start, end) of each brace block whose header matches opening, end past its closing brace"""
    found = []
    for match in re.finditer(opening, text):
        depth, position = 0, text.index("{", match.start())
        while True:
            character = text[position]
            depth += character == "{"
            depth -= character == "}"
            position += 1
            if depth == 0:
                break
        found.append((match.start(), position, match))
    return found


def table_values(group, name):
    match = re.search(name + r'\((\w+)\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\);\s*\}', group)
    if not match:
        fail(f"no table {name} in {group[:200]}")
    return match, [float(value) for value in match.group(2).split(",")], [float(value) for value in match.group(3).split(",")]


def measured(arrivals, port, loads, min_max, edge, offset):
    values = []
    for load in loads:
        key = (port, round(load, 5), min_max, edge)
        if key not in arrivals:
            fail(f"no {min_max} {edge} arrival at {port} for a load of {load} fF")
        values.append(arrivals[key] - offset)
    return values


def with_values(group, name, values):
    match, _, _ = table_values(group, name)
    text = ",".join(f"{value:.5f}" for value in values)
    start, end = match.span(3)
    return group[:start] + text + group[end:]


def without_capacitance(pin):
    """The measured tables hold the block's own wire and pins on each output, so the pin adds none"""
    text, count = re.subn(r"(direction : output;\s*capacitance : )[0-9.eE+-]+;", r"\g<1>0;", pin, count=1)
    if count != 1:
        fail(f"no capacitance on {pin[:60]}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", type=Path, required=True)
    parser.add_argument("--arrivals", type=Path, required=True)
    parser.add_argument("--max", type=Path, required=True)
    parser.add_argument("--min", type=Path, required=True)
    arguments = parser.parse_args()
    for path in (arguments.model, arguments.arrivals):
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} is missing or empty")
    clocks, arrivals = read_arrivals(arguments.arrivals)
    text = arguments.model.read_text()
    library = re.search(r"^library \((\w+)\)", text)
    if not library:
        fail(f"no library name in {arguments.model}")

    results = {"max": text, "min": text}
    outputs = blocks(text, r'pin\("[^"]+"\) \{\s*direction : output;')
    if not outputs:
        fail(f"no output pin in {arguments.model}")
    clocked, forwarded, worst = 0, [], (0.0, "")
    # Edit from the end so that earlier offsets stay valid
    for start, end, _ in reversed(outputs):
        pin = text[start:end]
        port = re.match(r'pin\("([^"]+)"\)', pin).group(1)
        groups = blocks(pin, r"timing\(\) \{")
        kinds = [re.search(r'related_pin : "(\S+)";\s*timing_type : (\w+);', pin[a:b]) for a, b, _ in groups]
        if any(kind is None for kind in kinds):
            fail(f"a timing group of {port} has no related pin and type")
        kinds = [(kind.group(1), kind.group(2)) for kind in kinds]
        edited = {}
        if sorted(kind for _, kind in kinds) == ["falling_edge", "rising_edge"] and len({clock for clock, _ in kinds}) == 1:
            # A forwarded clock: one combinational arc, rise from the rising edge and fall from the falling
            clock = kinds[0][0]
            rise_time, fall_time = clocks[clock]
            names = [kind for _, kind in kinds]
            rising = pin[slice(*groups[names.index("rising_edge")][:2])]
            falling = pin[slice(*groups[names.index("falling_edge")][:2])]
            rise_table, loads_rise, _ = table_values(rising, "cell_rise")
            fall_table, loads_fall, _ = table_values(falling, "cell_fall")
            rise_slew = table_values(rising, "rise_transition")[0].group(0)
            fall_slew = table_values(falling, "fall_transition")[0].group(0)
            for min_max in ("max", "min"):
                rise = measured(arrivals, port, loads_rise, min_max, "rise", rise_time)
                fall = measured(arrivals, port, loads_fall, min_max, "fall", fall_time)
                period_half = fall_time - rise_time
                if not all(0 < value < period_half for value in rise + fall):
                    fail(f"{port} is not a clock of {clock} delayed by less than half a period ({min_max}: {rise}, {fall})")
                group = (f'timing() {{\n        related_pin : "{clock}";\n        timing_sense : positive_unate;\n'
                         f'        timing_type : combinational;\n        '
                         + with_values(rise_table.group(0), "cell_rise", rise) + "\n        " + rise_slew + "\n        "
                         + with_values(fall_table.group(0), "cell_fall", fall) + "\n        " + fall_slew + "\n      }")
                edited[min_max] = without_capacitance(pin[:groups[0][0]] + group + pin[groups[-1][1]:])
            forwarded.append(port)
        elif len(kinds) == 1 and kinds[0][1] in ("rising_edge", "falling_edge"):
            clock, kind = kinds[0]
            if clock not in clocks:
                fail(f"{port} is timed from {clock}, which is not a clock of the session")
            offset = clocks[clock][0 if kind == "rising_edge" else 1]
            a, b, _ = groups[0]
            latest = {}
            for min_max in ("max", "min"):
                group = pin[a:b]
                for table, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    _, loads, values = table_values(group, table)
                    own = measured(arrivals, port, loads, min_max, edge, offset)
                    if min_max == "max":
                        latest[table] = own
                        for load, model, value in zip(loads, values, own):
                            if abs(model - value) > abs(worst[0]):
                                worst = (model - value, f"{port} {table} at {load} fF")
                        # An edge taken for the other would put the two half a period apart
                        if max(abs(model - value) for model, value in zip(values, own)) > (clocks[clock][1] - clocks[clock][0]) / 2:
                            fail(f"{port} {table} is {values} ps in the model and {own} ps measured")
                    elif any(early > late + 0.01 for early, late in zip(own, latest[table])):
                        fail(f"{port} {table}: the earliest arrivals {own} exceed the latest {latest[table]}")
                    group = with_values(group, table, own)
                edited[min_max] = without_capacitance(pin[:a] + group + pin[b:])
            clocked += 1
        elif kinds:
            fail(f"{port} has the timing groups {kinds}, which are not handled")
        else:
            edited = {"max": pin, "min": pin}
        for min_max in ("max", "min"):
            results[min_max] = results[min_max][:start] + edited[min_max] + results[min_max][end:]

    name = library.group(1)
    results["min"] = results["min"].replace(f"library ({name})", f"library ({name}_min)", 1)
    arguments.max.write_text(results["max"])
    arguments.min.write_text(results["min"])
    print(f"views: {arguments.max} and {arguments.min} written, {clocked} clocked outputs measured, "
          f"write_timing_model's latest arrivals off by up to {worst[0]:+.2f} ps ({worst[1] or 'none'}), "
          f"forwarded clocks {', '.join(sorted(forwarded)) or 'none'}")


if __name__ == "__main__":
    main()
