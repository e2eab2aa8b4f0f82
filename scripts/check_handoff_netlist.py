#!/usr/bin/env python3
"""Hand-off netlists against the routed database: instances by master, and ports."""
import collections
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, read_verilog  # noqa: E402


def fail(text):
    print(f"HANDOFF NETLIST FAIL: {text}")
    sys.exit(1)


if len(sys.argv) != 5:
    fail("usage: check_handoff_netlist.py DATABASE_MASTERS.tsv DATABASE_PORTS.tsv NETLIST.v NETLIST_PG.v")
masters, port_list, *netlists = sys.argv[1:]

try:
    with open(masters) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    database = collections.Counter({row["master"]: int(row["instances"]) for row in rows})
except (OSError, KeyError, ValueError) as error:
    fail(f"cannot read {masters}: {error}")
if not database:
    fail(f"{masters} lists no instance")

try:
    with open(port_list) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    ports = {row["port"]: (row["direction"], row["supply"] == "1") for row in rows}
except (OSError, KeyError) as error:
    fail(f"cannot read {port_list}: {error}")
supplies = sorted(name for name, (_, supply) in ports.items() if supply)
if sorted(supplies) != ["VDD", "VSS"]:
    fail(f"the database has supply ports {supplies}, wanted VDD and VSS")

# The plain netlist has the signal ports, the other one VDD and VSS as well
failed = False
for path, with_supplies in zip(netlists, (False, True)):
    try:
        netlist = read_verilog(path)
    except NetlistError as error:
        fail(str(error))
    found = {name: "input" for name in netlist.inputs}
    found.update({name: "output" for name in netlist.outputs})
    found.update({name: "inout" for name in netlist.inouts})
    wanted = {name: direction for name, (direction, supply) in ports.items() if with_supplies or not supply}
    if found != wanted:
        failed = True
        differ = sorted(name for name in set(found) | set(wanted) if found.get(name) != wanted.get(name))
        for name in differ[:10]:
            print(f"  port {name}: netlist {found.get(name, 'none')}, database {wanted.get(name, 'none')}")
    else:
        print(f"Netlist {path}: {len(found)} ports as in the database"
              f"{', with VDD and VSS as inout' if with_supplies else ', no supply port'}")
    counts = collections.Counter(instance.cell for instance in netlist.instances)
    differ = sorted(master for master in set(counts) | set(database) if counts[master] != database[master])
    total = sum(counts.values())
    print(f"Netlist {path}: {total} instances of {len(counts)} masters, database "
          f"{sum(database.values())} of {len(database)}")
    if differ:
        failed = True
        for master in differ[:10]:
            print(f"  {master}: netlist {counts[master]}, database {database[master]}")
if failed:
    fail("instances or ports differ")
print("HANDOFF NETLIST PASS")
