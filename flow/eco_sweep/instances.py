# ==============================================================================
# instances.py         Instances and nets changed by the sweep change
# ==============================================================================

import re
import sys

FILL_MASTERS = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|LOCKED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
LAYER = re.compile(r"\b(M\d)\b")


def clean(name):
    return name.strip().lstrip("\\").replace("\\", "")


def section(text, name):
    start = text.index("\n%s " % name)
    end = text.index("END %s" % name, start)
    return text[text.index(";", start) + 1:end]


def read_def(path):
    """Components (master, x, y, orientation) and nets (pins, wiring, layers)."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    cells = {}
    for entry in section(text, "COMPONENTS").split(";\n"):
        match = COMPONENT.match(entry + ";")
        if not match:
            continue
        name, master, rest = match.groups()
        place = PLACE.search(rest)
        if place:
            cells[clean(name)] = (master, int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
        else:
            cells[clean(name)] = (master, None, None, "")
    nets = {}
    for entry in section(text, "NETS").split(";\n"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = clean(entry.split()[1])
        split = entry.find("+ ")
        wiring = entry[split:] if split >= 0 else ""
        nets[name] = (entry[:split] if split >= 0 else entry, wiring, sorted(set(LAYER.findall(wiring))))
    return cells, nets


def read_netlist(path):
    """Instance name to (master, {pin: net})."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "inout", "assign", "module", "endmodule"):
            continue
        instances[clean(name)] = (master, {pin: clean(net) for pin, net in CONNECTION.findall(pins)})
    return instances


def drivers(instances):
    """Net to the instance that drives it, by the usual output pin names."""
    found = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN"):
                found[net] = name
    return found


def source_through_holds(net, new_inst, new_drivers, hold_buffers):
    """The driver of a net behind the hold buffers that lead to it, and their count."""
    driver = new_drivers.get(net, "")
    count = 0
    while driver in hold_buffers and count < 16:
        net = new_inst[driver][1].get("A", "")
        driver = new_drivers.get(net, "")
        count += 1
    return driver, count


def reason_for(pin, net, new_driver, added, hold_buffers, new_flops, source):
    origin, count = source
    if pin == "SI" and origin in new_flops:
        return "next flop of the new scan hop: SI follows %s through %d hold buffer(s)" % (origin, count)
    if new_driver in hold_buffers:
        return "hold buffer of the change inserted before pin %s" % pin
    if pin == "SI" and new_driver in new_flops:
        return "next flop of the new scan hop: SI follows %s" % new_driver
    if pin == "CLK":
        return "clock pin moved to %s" % net
    if new_driver in added:
        return "input %s now driven by the change's cell %s" % (pin, new_driver)
    return "input %s now on net %s of the patched netlist" % (pin, net)


def main():
    closed_def, new_def, closed_v, new_v, hold_file, output = sys.argv[1:7]
    closed_cells, closed_nets = read_def(closed_def)
    new_cells, new_nets = read_def(new_def)
    closed_inst = read_netlist(closed_v)
    new_inst = read_netlist(new_v)
    with open(hold_file) as handle:
        hold_buffers = set(line.strip() for line in handle if line.strip())

    added = sorted(name for name in new_cells if name not in closed_cells and not FILL_MASTERS.match(new_cells[name][0]))
    removed = sorted(name for name in closed_cells if name not in new_cells and not FILL_MASTERS.match(closed_cells[name][0]))
    fill_added = sum(1 for name in new_cells if name not in closed_cells and FILL_MASTERS.match(new_cells[name][0]))
    fill_removed = sum(1 for name in closed_cells if name not in new_cells and FILL_MASTERS.match(closed_cells[name][0]))
    kept = [name for name in new_cells if name in closed_cells]
    resized = sorted(name for name in kept if new_cells[name][0] != closed_cells[name][0])
    moved = sorted(name for name in kept if new_cells[name][1:] != closed_cells[name][1:])
    new_flops = set(name for name in added if new_cells[name][0].startswith("SDFH"))

    # Netlist comparison of every instance that both netlists hold
    new_drivers = drivers(new_inst)
    reconnected = []
    missing = [name for name in added if name not in new_inst]
    for name, (master, pins) in sorted(new_inst.items()):
        if name not in closed_inst:
            continue
        before = closed_inst[name][1]
        for pin, net in sorted(pins.items()):
            if before.get(pin) == net:
                continue
            reconnected.append((name, pin, before.get(pin, ""), net,
                                reason_for(pin, net, new_drivers.get(net, ""), set(added), hold_buffers, new_flops,
                                           source_through_holds(net, new_inst, new_drivers, hold_buffers))))

    rerouted = sorted(name for name in new_nets
                      if name not in closed_nets or closed_nets[name][1] != new_nets[name][1])

    with open(output, "w") as handle:
        handle.write("# Written by flow/eco_sweep/instances.py from %s against %s,\n" % (new_def, closed_def))
        handle.write("# and from %s against %s\n\n" % (new_v, closed_v))
        handle.write("Cells added\n")
        handle.write("%-52s %-24s %9s %9s\n" % ("instance", "cell", "x um", "y um"))
        for name in added:
            master, x, y, orient = new_cells[name]
            kind = "hold" if name in hold_buffers else ""
            handle.write("%-52s %-24s %9.3f %9.3f %s\n" % (name, master, x, y, kind))
        handle.write("\nCells removed\n")
        for name in removed:
            handle.write("%-52s %-24s\n" % (name, closed_cells[name][0]))
        handle.write("\nExisting cells resized or moved\n")
        handle.write("%-52s %-24s %-24s %s\n" % ("instance", "cell", "before", "reason"))
        for name in resized:
            handle.write("%-52s %-24s %-24s %s\n" % (name, new_cells[name][0], closed_cells[name][0],
                                                     "threshold voltage swapped by the setup repair, in place"))
        for name in moved:
            handle.write("%-52s %-24s %-24s %s\n" % (name, new_cells[name][0], "from %.3f %.3f" % closed_cells[name][1:3], "moved"))
        handle.write("\nExisting instances reconnected\n")
        handle.write("%-52s %-5s %-36s %-36s %s\n" % ("instance", "pin", "net before", "net after", "reason"))
        for name, pin, before, after, reason in reconnected:
            handle.write("%-52s %-5s %-36s %-36s %s\n" % (name, pin, before, after, reason))
        handle.write("\nNets rerouted\n")
        handle.write("%-52s %-4s %s\n" % ("net", "new", "layers"))
        for name in rerouted:
            handle.write("%-52s %-4s %s\n" % (name, "yes" if name not in closed_nets else "", " ".join(new_nets[name][2])))
        handle.write("\nfill cells added %d, removed %d (not counted below)\n" % (fill_added, fill_removed))
        handle.write("cells_added       %6d\n" % len(added))
        handle.write("cells_removed     %6d\n" % len(removed))
        handle.write("cells_resized     %6d\n" % len(resized))
        handle.write("cells_moved       %6d\n" % len(moved))
        handle.write("hold_buffers      %6d\n" % len(hold_buffers & set(added)))
        handle.write("pins_reconnected  %6d on %d existing instances\n" % (len(reconnected), len(set(r[0] for r in reconnected))))
        handle.write("nets_rerouted     %6d\n" % len(rerouted))

    # Plain lists for the picture of the change
    folder = output.rsplit("/", 1)[0] if "/" in output else "."
    with open(folder + "/added_cells.txt", "w") as handle:
        for name in added:
            handle.write("%s %s\n" % ("hold" if name in hold_buffers else "cell", name))
    with open(folder + "/rerouted_nets.txt", "w") as handle:
        for name in rerouted:
            handle.write("%s %s\n" % ("new" if name not in closed_nets else "rerouted", name))

    # Every added cell must stand in the new netlist, and every hold buffer
    # named by the repair must be among the added cells.
    if missing:
        sys.exit("instances: added cells missing from the netlist: %s" % " ".join(missing[:5]))
    if hold_buffers - set(added):
        sys.exit("instances: hold buffers not added: %s" % " ".join(sorted(hold_buffers - set(added))[:5]))


if __name__ == "__main__":
    main()
