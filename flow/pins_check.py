#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"

# bank plan
BANK_VCCIO = {0: "1.8", 1: "1.8", 2: "1.8", 3: "1.8", 6: "2.5", 7: "2.5"}
IO_TYPE_VCCIO = {"LVCMOS18": "1.8", "LVCMOS25": "2.5", "LVDS": "2.5"}
GROUPS = {
    "lane": {"banks": {6}, "io_type": "LVDS"},
    "host": {"banks": {7}, "io_type": "LVCMOS25"},
    "sram_a": {"banks": {0, 1}, "io_type": "LVCMOS18"},
    "sram_b": {"banks": {2, 3}, "io_type": "LVCMOS18"},
}
LVDS_TERMINATION = "100"
PAIR_PARTNER = {"A": "B", "C": "D"}
PORT_KEYS = {"function", "complement", "frequency"}


class CheckError(Exception):
    pass


def read_ports(path):
    ports = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) < 2:
            raise CheckError(f"{path}:{number}: expected a port bit and a group")
        name, group = fields[0], fields[1]
        if group not in GROUPS:
            raise CheckError(f"{path}:{number}: unknown group '{group}'")
        options = {}
        for field in fields[2:]:
            key, equals, value = field.partition("=")
            if not equals or key not in PORT_KEYS or not value:
                raise CheckError(f"{path}:{number}: cannot parse '{field}'")
            options[key] = value
        if name in ports:
            raise CheckError(f"{path}:{number}: port bit {name} listed twice")
        ports[name] = {"group": group, **options}
    if not ports:
        raise CheckError(f"{path}: no port bits")
    return ports


def lpf_statements(path):
    buffer = ""
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].split("//", 1)[0]
        if not line.strip():
            continue
        buffer += " " + line
        while ";" in buffer:
            statement, buffer = buffer.split(";", 1)
            yield number, statement.split()
    if buffer.strip():
        raise CheckError(f"{path}: statement without a closing ';' at the end")


def unquote(word):
    if len(word) >= 2 and word[0] == word[-1] == '"':
        return word[1:-1]
    return word


def read_lpf(path):
    locates = {}
    iobufs = {}
    frequencies = {}
    for number, words in lpf_statements(path):
        where = f"{path}:{number}"
        if words[0] == "LOCATE":
            if len(words) != 5 or words[1] != "COMP" or words[3] != "SITE":
                raise CheckError(f"{where}: expected LOCATE COMP \"port\" SITE \"ball\"")
            locates.setdefault(unquote(words[2]), []).append((unquote(words[4]), where))
        elif words[0] == "IOBUF":
            if len(words) < 4 or words[1] != "PORT":
                raise CheckError(f"{where}: expected IOBUF PORT \"port\" KEY=VALUE ...")
            attributes = {}
            for word in words[3:]:
                key, equals, value = word.partition("=")
                if not equals or not value:
                    raise CheckError(f"{where}: cannot parse '{word}'")
                attributes[key] = value
            iobufs.setdefault(unquote(words[2]), []).append((attributes, where))
        elif words[0] == "FREQUENCY":
            if len(words) != 5 or words[1] != "PORT" or words[4].upper() != "MHZ":
                raise CheckError(f"{where}: expected FREQUENCY PORT \"port\" value MHZ")
            try:
                frequencies[unquote(words[2])] = float(words[3])
            except ValueError:
                raise CheckError(f"{where}: bad frequency '{words[3]}'") from None
        elif words[0] == "SYSCONFIG" and len(words) > 1 and all("=" in word for word in words[1:]):
            pass
        elif words[0] == "BLOCK" and words[1:] in (["RESETPATHS"], ["ASYNCPATHS"]):
            pass
        else:
            raise CheckError(f"{where}: unrecognised statement '{' '.join(words)}'")
    return locates, iobufs, frequencies


def read_package(path):
    try:
        database = json.loads(Path(path).read_text())
    except OSError as error:
        raise CheckError(f"cannot read the I/O database {path}: {error}") from None
    if PACKAGE not in database.get("packages", {}):
        raise CheckError(f"{path}: no package {PACKAGE}")
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    edge_column = max(m["col"] for m in database["pio_metadata"])
    balls = {}
    for ball, location in database["packages"][PACKAGE].items():
        key = (location["row"], location["col"], location["pio"])
        if key not in metadata:
            raise CheckError(f"{path}: ball {ball} has no PIO metadata")
        entry = metadata[key]
        balls[ball] = {
            "bank": entry["bank"],
            "row": key[0],
            "col": key[1],
            "pio": key[2],
            "function": entry.get("function", ""),
            "side": "left" if key[1] == 0 else "right" if key[1] == edge_column else "top_bottom",
        }
    return balls


def read_doc_table(path):
    lines = path.read_text().splitlines()
    for index, line in enumerate(lines):
        if line.split()[:6] == ["Port", "Ball", "Bank", "Standard", "VCCIO", "Function"]:
            break
    else:
        raise CheckError(f"{path}: no pin table with columns Port Ball Bank Standard VCCIO Function")
    if not re.fullmatch(r"[= ]+", lines[index + 1] if index + 1 < len(lines) else ""):
        raise CheckError(f"{path}:{index + 2}: expected the rule under the pin table header")
    rows = {}
    for number in range(index + 2, len(lines)):
        line = lines[number]
        if re.fullmatch(r"[= ]+", line):
            return rows
        fields = line.split()
        if len(fields) not in (5, 6):
            raise CheckError(f"{path}:{number + 1}: cannot parse pin table row '{line}'")
        port, ball, bank, standard, vccio = fields[:5]
        if port in rows:
            raise CheckError(f"{path}:{number + 1}: {port} appears twice in the pin table")
        rows[port] = {
            "ball": ball, "bank": bank, "standard": standard, "vccio": vccio,
            "function": fields[5] if len(fields) == 6 else "",
        }
    raise CheckError(f"{path}: pin table has no closing rule")


def check(ports, locates, iobufs, frequencies, balls, doc_rows=None):
    errors = []
    sites = {}
    io_types = {}

    for name in sorted(set(locates) | set(iobufs) | set(frequencies)):
        if name not in ports:
            errors.append(f"{name}: constrained in the LPF but not a port bit of the port list")

    for name, port in ports.items():
        group = GROUPS[port["group"]]
        entries = locates.get(name, [])
        if len(entries) != 1:
            errors.append(f"{name}: {len(entries)} LOCATE statements, expected exactly one")
        buffers = iobufs.get(name, [])
        if len(buffers) != 1:
            errors.append(f"{name}: {len(buffers)} IOBUF statements, expected exactly one")
        attributes = buffers[0][0] if buffers else {}
        io_type = attributes.get("IO_TYPE")
        if buffers and io_type is None:
            errors.append(f"{name}: IOBUF has no IO_TYPE")
        io_types[name] = io_type
        if io_type is not None and io_type != group["io_type"]:
            errors.append(f"{name}: IO_TYPE={io_type}, the {port['group']} group uses {group['io_type']}")
        if not entries:
            continue
        ball = entries[0][0]
        if ball not in balls:
            errors.append(f"{name}: site {ball} is not a ball of {PACKAGE}")
            continue
        sites.setdefault(ball, []).append(name)
        pad = balls[ball]
        if pad["bank"] not in group["banks"]:
            plan = " or ".join(str(bank) for bank in sorted(group["banks"]))
            errors.append(f"{name}: site {ball} is in bank {pad['bank']}, the plan puts it in bank {plan}")
        vccio = BANK_VCCIO.get(pad["bank"])
        if io_type in IO_TYPE_VCCIO and vccio is not None and IO_TYPE_VCCIO[io_type] != vccio:
            errors.append(f"{name}: IO_TYPE={io_type} needs {IO_TYPE_VCCIO[io_type]} V, "
                          f"bank {pad['bank']} is at {vccio} V")
        if "function" in port and not fnmatch.fnmatchcase(pad["function"], port["function"]):
            errors.append(f"{name}: site {ball} has function '{pad['function'] or 'none'}', "
                          f"expected {port['function']}")
        if io_type == "LVDS" and "complement" not in port:
            if pad["side"] == "top_bottom" or pad["pio"] not in PAIR_PARTNER:
                errors.append(f"{name}: site {ball} (PIO {pad['pio']}, {pad['side']} side) is not the "
                              "positive pad of a differential pair on a left or right bank")
            if attributes.get("DIFFRESISTOR") != LVDS_TERMINATION:
                errors.append(f"{name}: LVDS input without DIFFRESISTOR={LVDS_TERMINATION}")
        if "frequency" in port:
            wanted = float(port["frequency"])
            if name not in frequencies:
                errors.append(f"{name}: no FREQUENCY constraint, expected {port['frequency']} MHz")
            elif abs(frequencies[name] - wanted) > 1e-6:
                errors.append(f"{name}: FREQUENCY {frequencies[name]:g} MHz, expected {port['frequency']} MHz")

    for name, port in ports.items():
        partner = port.get("complement")
        if partner is None:
            continue
        if partner not in ports:
            errors.append(f"{name}: complement of unknown port bit {partner}")
            continue
        if io_types.get(name) != io_types.get(partner):
            errors.append(f"{name}: IO_TYPE differs from its positive port {partner}")
        own = locates.get(name, [])
        other = locates.get(partner, [])
        if len(own) != 1 or len(other) != 1 or own[0][0] not in balls or other[0][0] not in balls:
            continue
        positive, negative = balls[other[0][0]], balls[own[0][0]]
        expected = PAIR_PARTNER.get(positive["pio"])
        if (negative["row"], negative["col"]) != (positive["row"], positive["col"]) or negative["pio"] != expected:
            errors.append(f"{name}: site {own[0][0]} is not the complement pad of {partner} at {other[0][0]}")

    for ball, names in sorted(sites.items()):
        if len(names) > 1:
            errors.append(f"site {ball} used {len(names)} times: {', '.join(names)}")

    if doc_rows is not None:
        for name in ports:
            if name not in doc_rows:
                errors.append(f"{name}: missing from the pin table of the document")
        for name, row in doc_rows.items():
            if name not in ports:
                errors.append(f"{name}: in the pin table of the document but not in the port list")
                continue
            entries = locates.get(name, [])
            if len(entries) != 1 or entries[0][0] not in balls:
                continue
            pad = balls[entries[0][0]]
            expected = {
                "ball": entries[0][0], "bank": str(pad["bank"]), "standard": io_types.get(name),
                "vccio": BANK_VCCIO.get(pad["bank"]), "function": pad["function"],
            }
            for column, value in expected.items():
                if row[column] != value:
                    errors.append(f"{name}: document says {column} {row[column] or 'none'}, "
                                  f"LPF and database give {value or 'none'}")
    return errors


def main():
    parser = argparse.ArgumentParser(description="Check the pin constraints against the port list, "
                                     "the bank plan and the ECP5 package database.")
    parser.add_argument("--lpf", type=Path, default=ROOT / "constraints" / "paita.lpf")
    parser.add_argument("--ports", type=Path, default=ROOT / "flow" / "ports.txt")
    parser.add_argument("--iodb", default=os.environ.get("PAITA_IODB", DEFAULT_IODB),
                        help="iodb.json of the LFE5U-85F (default: $PAITA_IODB or the Trellis database)")
    parser.add_argument("--doc", type=Path, help="also compare the pin table of this document")
    arguments = parser.parse_args()

    try:
        for path in (arguments.lpf, arguments.ports) + ((arguments.doc,) if arguments.doc else ()):
            if not path.is_file():
                raise CheckError(f"cannot read {path}")
        ports = read_ports(arguments.ports)
        locates, iobufs, frequencies = read_lpf(arguments.lpf)
        balls = read_package(arguments.iodb)
        doc_rows = read_doc_table(arguments.doc) if arguments.doc else None
    except CheckError as error:
        print(f"pins_check: {error}", file=sys.stderr)
        return 2

    errors = check(ports, locates, iobufs, frequencies, balls, doc_rows)
    for error in errors:
        print(f"pins_check: {error}", file=sys.stderr)
    if errors:
        print(f"pins_check: FAIL, {len(errors)} errors", file=sys.stderr)
        return 1
    used_banks = sorted({balls[locates[name][0][0]]["bank"] for name in ports})
    print(f"pins_check: PASS, {len(ports)} port bits on {len(ports)} balls in banks "
          f"{', '.join(str(bank) for bank in used_banks)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
