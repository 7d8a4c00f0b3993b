#!/usr/bin/env python3
# Switched-domain nets and registers for the power-cycle bench

import argparse
import sys
import time

import netlist


def local_name(design, net, scope, root):
    names = [name for name in design.names[net] if name[0] == scope] or design.names[net]
    path, bit = names[0]
    return netlist.reference(path, bit, root)


def entry_name(design, net, domain, root):
    """The name of a net just inside the domain, where its value comes in."""
    names = [name for name in design.names[net] if name[0][:1] == (domain,)] or design.names[net]
    path, bit = min(names, key=lambda name: len(name[0]))
    return netlist.reference(path, bit, root)


def main():
    parser = argparse.ArgumentParser(description="Write the rail module of the power-cycle bench.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--top", default="bing_olivine")
    parser.add_argument("--root", default="power_cycle_tb.dut")
    parser.add_argument("--domain", default="u_eq")
    parser.add_argument("--macro", default="RM_IHPSG13_2P_256x32_c2_bm_bist")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # read and flatten the netlist
    started = time.time()
    netlist.progress("reading %s" % arguments.netlist)
    design, _ = netlist.load(arguments.netlist, arguments.models, arguments.top)
    netlist.progress("%d cells, %d nets, read in %.1f s" % (len(design.leaves), len(design.parent), time.time() - started))

    # a net with two drivers would read as X whatever the rail does
    for net, drivers in design.drivers.items():
        if len(drivers) > 1:
            netlist.progress("warning: %s is driven by %s" % (design.names[net][0][1][0],
                                                            ", ".join(driver[0].name() for driver in drivers)))

    domains = netlist.assign_domains(design, arguments.domain)

    def inside(leaf):
        return domains[id(leaf)] == arguments.domain

    def outputs(leaf):
        info = design.cells[leaf.cell]
        for (pin, _), net in leaf.pins.items():
            if not isinstance(net, str) and info.pins[pin][0] == "output":
                yield design.find(net)

    # every net and register that the switched cells drive
    switched = {}
    registers = []
    macros = []
    for leaf in design.leaves:
        if not inside(leaf):
            continue
        info = design.cells[leaf.cell]
        for net in outputs(leaf):
            switched.setdefault(net, local_name(design, net, leaf.path[:-1], arguments.root))
        if leaf.cell == arguments.macro:
            macros.append(netlist.reference(leaf.path, None, arguments.root))
            continue
        if info.sequential:
            for pin in info.order:
                if info.pins[pin][0] == "output" and (pin, None) in leaf.pins:
                    registers.append(netlist.reference(leaf.path, None, arguments.root) + "." + pin)

    # A forced net is simulated far more slowly for the rest of the run, so
    # the rail is a second driver instead, which drives X while it is off and
    # Z while it is up, and only on the nets where the domain begins: every
    # net that enters it, and the outputs of its constant cells. The cells
    # carry the X to every other switched net and, through the clock pins, to
    # every register; the bench counts them to prove it.
    # A net that enters the domain is driven where it is read only inside.
    # Where a VDD cell reads it too, the outputs of its switched loads are
    # driven instead, because the simulator joins a port net with the net
    # outside it.
    driven = {}
    for net in range(len(design.parent)):
        if design.parent[net] != net or net in switched:
            continue
        loads = design.loads.get(net, [])
        inner = [leaf for leaf, _, _ in loads if inside(leaf)]
        if not inner:
            continue
        if len(inner) == len(loads):
            driven.setdefault(net, entry_name(design, net, arguments.domain, arguments.root))
            continue
        for leaf in inner:
            # the macro model holds its outputs at X by itself
            if leaf.cell == arguments.macro:
                continue
            for output in outputs(leaf):
                driven.setdefault(output, switched[output])
    for leaf in design.leaves:
        info = design.cells[leaf.cell]
        if inside(leaf) and not any(direction == "input" for direction, _ in info.pins.values()):
            for net in outputs(leaf):
                driven.setdefault(net, switched[net])

    # Always-on register outputs, watched by the bench. An output that drives
    # switched cells alone is driven by the rail too, so the bench looks at it
    # only while the rail is up.
    watched = []
    watched_names = []
    watched_driven = []
    for leaf in design.leaves:
        info = design.cells[leaf.cell]
        if inside(leaf) or not info.sequential:
            continue
        for pin in info.order:
            if info.pins[pin][0] == "output" and (pin, None) in leaf.pins:
                watched.append(netlist.reference(leaf.path, None, arguments.root) + "." + pin)
                watched_names.append("%s/%s" % (leaf.name(), pin))
                watched_driven.append(design.pin_net(leaf, pin) in driven)

    if not switched or not registers:
        sys.exit("no cells found in %s" % arguments.domain)
    if not watched:
        sys.exit("no always-on registers found")
    netlist.progress("%s: %d switched nets, %d register outputs, %d macros; %d nets driven where the domain begins"
                     % (arguments.domain, len(switched), len(registers), len(macros), len(driven)))
    netlist.progress("%d always-on register outputs to watch, %d of them driven by the rail too"
                     % (len(watched), sum(watched_driven)))

    lines = ["// Switched rail of %s, written from %s" % (arguments.top, arguments.netlist), "",
             "module power_rail (input bit up);", ""]
    lines.append("  localparam int SWITCHED_NETS = %d;" % len(switched))
    lines.append("  localparam int REGISTERS = %d;" % len(registers))
    lines.append("  localparam int MACROS = %d;" % len(macros))
    lines.append("  localparam int DRIVEN_NETS = %d;" % len(driven))
    lines.append("  localparam int WATCHED = %d;" % len(watched))
    lines.append("  localparam logic [WATCHED-1:0] WATCHED_DRIVEN = %d'b%s;"
                 % (len(watched), "".join("1" if flag else "0" for flag in reversed(watched_driven))))
    lines.append("")

    # the rail where the domain begins
    lines.extend("  assign (strong0, strong1) %s = up ? 1'bz : 1'bx;" % name for name in driven.values())
    lines.append("")
    lines.append("  task contents_lost();")
    for name in macros:
        lines.append("    for (int word = 0; word < 256; word++) %s.memory[word] = 'x;" % name)
        lines.append("    %s.a_data = 'x;" % name)
        lines.append("    %s.b_data = 'x;" % name)
    lines.append("  endtask")
    lines.append("")

    # count what is unknown
    lines.append("  task count_unknown(output int nets, output int outputs);")
    lines.append("    nets = 0;")
    lines.append("    outputs = 0;")
    lines.extend("    nets += $isunknown(%s);" % name for name in switched.values())
    lines.extend("    outputs += $isunknown(%s);" % name for name in registers)
    lines.append("  endtask")
    lines.append("")

    # always-on register outputs
    lines.append("  wire [WATCHED-1:0] watched = {")
    lines.append(",\n".join("    %s" % name for name in reversed(watched)))
    lines.append("  };")
    lines.append("  wire [WATCHED-1:0] visible = watched & ~(up ? '0 : WATCHED_DRIVEN);")
    lines.append("")
    lines.append("  function automatic string watched_name(int index);")
    lines.append("    case (index)")
    for index, name in enumerate(watched_names):
        lines.append("      %d: return \"%s\";" % (index, name.replace("\\", "\\\\").replace('"', '\\"')))
    lines.append("      default: return \"?\";")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append("endmodule")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    netlist.progress("wrote %s" % arguments.output)


if __name__ == "__main__":
    main()
