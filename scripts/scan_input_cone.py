#!/usr/bin/env python3
"""Proof of the setup false path from the scan inputs in functional mode.

The functional SDC of the top takes setup checks off the paths from the
scan_in ports (counter_engine_func.sdc, scan ports). That holds only if no
scan_in bit can change a register's next state while scan_enable is low,
which functional mode holds by case analysis. On a structural netlist this
script shows, for every bit of every scan_in port:

- its fan-out, through buffers and inverters only, ends at SI pins of scan
  flops, at scan_in pins of a hardened partition, or at a scan_out port;
- each such flop's next state, from its Liberty function, does not depend on
  SI when SE is low;
- each such flop's SE pin is driven, through non-inverting repeaters only,
  from the scan_enable port or from a tie-low cell;
- each partition reached has its scan_enable pin driven the same way, and the
  partition's own netlist, checked with the same rules, holds them inside.

Anything else (a gate in the cone, an inverted or foreign enable, a
partition without its netlist) fails the check. Every bit's result is
counted, and nothing is skipped.
"""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import Expression, Failure, read_cells, read_netlist  # noqa: E402

SCAN_IN = "scan_in"
SCAN_ENABLE = "scan_enable"


class Netlist:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.loads = {}
        self.driver = {}
        alias = {}
        for target, source in module.assigns:
            alias[target] = source
        self.alias = alias
        for instance in module.instances:
            master = instance.master
            cell = cells.get(master)
            if cell is None and master.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            for pin, bits in instance.connections.items():
                for index, bit in enumerate(bits):
                    bit = self.resolve(bit)
                    if cell is not None:
                        if pin in cell.outputs:
                            self.driver[bit] = (instance, pin, index)
                        elif pin in cell.inputs:
                            self.loads.setdefault(bit, []).append((instance, pin, index))
                    else:
                        self.loads.setdefault(bit, []).append((instance, pin, index))
        for target, source in module.assigns:
            if target.split("[")[0] in module.direction:
                self.loads.setdefault(self.resolve(source), []).append((None, target, 0))

    def resolve(self, bit):
        seen = set()
        while bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        return bit


def independent_of_si(cell):
    kind, variable, complement, settings = cell.state
    expression = Expression(settings["next_state"])
    others = [pin for pin in cell.inputs if pin not in ("SI", "SE")]
    for code in range(1 << len(others)):
        inputs = {pin: (code >> index) & 1 for index, pin in enumerate(others)}
        inputs["SE"] = 0
        values = set()
        for bit in (0, 1):
            inputs["SI"] = bit
            values.add(expression.value(inputs))
        if len(values) != 1:
            return False
    return True


def enable_source(netlist, bit):
    """The source of an enable net through repeaters: 'port', 'tie' or a fault."""
    inversions = 0
    for _ in range(64):
        bit = netlist.resolve(bit)
        if bit in (f"{SCAN_ENABLE}", f"{SCAN_ENABLE}[0]"):
            return "port" if inversions % 2 == 0 else "the scan_enable port, inverted"
        if bit == "1'b0":
            return "tie"
        if bit not in netlist.driver:
            return f"the undriven net {bit}"
        instance, pin, _ = netlist.driver[bit]
        cell = netlist.cells[instance.master]
        if cell.name.startswith("TIELO"):
            return "tie" if inversions % 2 == 0 else "a tie cell, inverted"
        if cell.name.startswith("TIEHI"):
            return "tie" if inversions % 2 == 1 else "a tie-high cell"
        inversion = cell.repeater_inversion()
        if inversion is None:
            return f"{instance.name} ({cell.name})"
        inversions += inversion
        bit = instance.connections[cell.inputs[0]][0]
    return "a repeater chain of more than 64 cells"


def check_level(name, modules, cells, partitions, results):
    module = modules[name]
    netlist = Netlist(module, cells)
    bits = module.bits(SCAN_IN) if SCAN_IN in module.direction else []
    if not bits:
        raise Failure(f"{name}: no {SCAN_IN} port")
    faults = []
    reached_partitions = {}
    flops = 0
    for port_bit in bits:
        frontier = [netlist.resolve(port_bit)]
        seen = set()
        while frontier:
            bit = frontier.pop()
            if bit in seen:
                continue
            seen.add(bit)
            loads = netlist.loads.get(bit, [])
            for instance, pin, index in loads:
                if instance is None:
                    if pin.startswith("scan_out"):
                        continue
                    faults.append(f"{port_bit} reaches the net {pin} by assignment")
                    continue
                cell = cells.get(instance.master)
                if cell is None:
                    if instance.master in partitions and pin == SCAN_IN:
                        reached_partitions.setdefault(instance.name, instance)
                        continue
                    faults.append(f"{port_bit} reaches {instance.name}/{pin} of {instance.master}")
                    continue
                if cell.is_scan_flop() and pin == "SI":
                    flops += 1
                    if not independent_of_si(cell):
                        faults.append(f"{port_bit}: {cell.name} stores SI with SE low")
                    source = enable_source(netlist, instance.connections["SE"][0])
                    if source not in ("port", "tie"):
                        faults.append(f"{port_bit}: {instance.name}/SE is driven from {source}")
                    continue
                if cell.repeater_inversion() is not None:
                    for out_bit in instance.connections[cell.outputs[0]]:
                        frontier.append(netlist.resolve(out_bit))
                    continue
                faults.append(f"{port_bit} reaches {instance.name}/{pin} of {cell.name}, which is not a repeater")
            if not loads and bit != netlist.resolve(port_bit):
                faults.append(f"{port_bit}: the net {bit} has no load")
    for instance_name, instance in sorted(reached_partitions.items()):
        enable = instance.connections.get(SCAN_ENABLE, [])
        if len(enable) != 1:
            faults.append(f"{instance_name}: its {SCAN_ENABLE} pin is not connected")
            continue
        source = enable_source(netlist, enable[0])
        if source != "port":
            faults.append(f"{instance_name}/{SCAN_ENABLE} is driven from {source}")
    results.append((name, len(bits), flops, len(reached_partitions), faults))
    return {instance.master for instance in reached_partitions.values()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()
    try:
        modules = {}
        for path in arguments.netlists:
            if not Path(path).is_file():
                raise Failure(f"{path} missing")
            read_netlist(path, modules)
        if arguments.top not in modules:
            raise Failure(f"no module {arguments.top} in the netlists")
        masters = {instance.master for module in modules.values() for instance in module.instances}
        partitions = {name for name in masters if name in modules}
        connected = {instance.master for module in modules.values() for instance in module.instances
                     if any(instance.connections.values())}
        physical = {name for name in masters - connected if name.startswith(("TAPCELL", "FILLER", "DECAP"))}
        cells = read_cells(sorted(masters - partitions - physical))
        unknown = sorted(masters - partitions - physical - cells.keys())
        blocks = [name for name in unknown if name in ("fakeram_256x128", "core_pll")]
        unknown = [name for name in unknown if name not in blocks]
        if unknown:
            raise Failure(f"no liberty cell or module for {', '.join(unknown)}")
        results = []
        pending = [arguments.top]
        done = set()
        while pending:
            name = pending.pop()
            if name in done:
                continue
            done.add(name)
            pending += sorted(check_level(name, modules, cells, partitions, results))
            missing = [master for master in pending if master not in modules]
            if missing:
                raise Failure(f"no netlist of {', '.join(missing)}")
    except Failure as error:
        print(f"CHECK FAIL scan inputs: {error}")
        return 1
    failed = False
    for name, bits, flops, reached, faults in results:
        if faults:
            failed = True
            print(f"CHECK FAIL scan inputs {name}: {len(faults)} faults in the cones of {bits} scan_in bits")
            for fault in faults[:20]:
                print(f"  {fault}")
        else:
            print(f"CHECK PASS scan inputs {name}: {bits} scan_in bits reach only SI pins ({flops} flops, "
                  f"SI ignored with SE low, SE from {SCAN_ENABLE} or a tie) and scan_in pins of {reached} partitions")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
