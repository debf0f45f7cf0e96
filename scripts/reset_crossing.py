import json
import sys
from collections import defaultdict

SYNCHRONIZER = "nbe_reset_sync"

# CELL KINDS
SEQUENTIAL = {
    "$dff": "CLK", "$dffe": "CLK", "$adff": "CLK", "$adffe": "CLK", "$aldff": "CLK", "$aldffe": "CLK",
    "$sdff": "CLK", "$sdffe": "CLK", "$sdffce": "CLK", "$dffsr": "CLK", "$dffsre": "CLK",
    "$dlatch": "EN", "$adlatch": "EN", "$dlatchsr": "EN",
}
BITWISE = {"$buf", "$pos", "$not", "$and", "$or", "$xor", "$xnor", "$mux", "$bwmux"}
COMBINATIONAL = BITWISE | {
    "$neg", "$pmux", "$bmux", "$demux", "$shift", "$shiftx", "$shl", "$shr", "$sshl", "$sshr",
    "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge", "$add", "$sub", "$mul", "$div", "$mod",
    "$logic_not", "$logic_and", "$logic_or", "$reduce_and", "$reduce_or", "$reduce_xor",
    "$reduce_xnor", "$reduce_bool",
}
IGNORED = {"$scopeinfo"}
MACRO_CLOCKS = {"fakeram7_256x256": "clk", "fakeram7_64x256": "clk", "fakeram7_64x28": "clk", "nbe_tile": "clk"}


class CheckError(Exception):
    pass


def kind(cell):
    kind_name = cell["type"]
    if kind_name in SEQUENTIAL:
        return "register"
    if kind_name in COMBINATIONAL:
        return "logic"
    if kind_name in IGNORED:
        return "none"
    if kind_name.startswith("ICG") and "_ASAP7_75t_" in kind_name:
        return "clock_gate"
    if kind_name in MACRO_CLOCKS:
        return "macro"
    raise CheckError(f"unknown cell kind {kind_name} ({cell_name(cell)})")


def cell_name(cell):
    return cell["name"].removeprefix("$flatten").replace("\\", "")


def inputs(cell):
    return [port for port, direction in cell["port_directions"].items() if direction == "input"]


def outputs(cell):
    return [port for port, direction in cell["port_directions"].items() if direction == "output"]


class Netlist:
    def __init__(self, path, clocks):
        design = json.load(open(path))
        tops = [module for module in design["modules"].values() if module["attributes"].get("top")]
        if len(tops) != 1:
            raise CheckError(f"{path}: {len(tops)} top modules")
        module = tops[0]
        self.cells = []
        for name, cell in module["cells"].items():
            cell["name"] = name
            cell["kind"] = kind(cell)
            self.cells.append(cell)
        self.netnames = module["netnames"]

        # CONNECTIVITY
        self.clock_ports = {}
        for name, port in module["ports"].items():
            if name in clocks:
                for bit in port["bits"]:
                    self.clock_ports[bit] = name
        self.driver = {}
        self.sinks = defaultdict(list)
        for cell in self.cells:
            for port in outputs(cell):
                for index, bit in enumerate(cell["connections"][port]):
                    self.driver[bit] = (cell, port, index)
            for port in inputs(cell):
                for index, bit in enumerate(cell["connections"][port]):
                    self.sinks[bit].append((cell, port, index))
        self.domains = {}

    def clock_domain(self, cell, port):
        bit = cell["connections"][port][0]
        start = bit
        while True:
            if bit in self.clock_ports:
                return self.clock_ports[bit]
            source = self.driver.get(bit)
            if source is None:
                raise CheckError(f"clock of {cell_name(cell)} is not driven from a clock port ({self.net_name(start)})")
            driver, _, index = source
            if driver["kind"] == "clock_gate":
                bit = driver["connections"]["CLK"][0]
            elif driver["type"] in ("$buf", "$pos"):
                bit = driver["connections"]["A"][index]
            else:
                raise CheckError(f"clock of {cell_name(cell)} passes through {driver['type']} {cell_name(driver)}")

    def element_domain(self, cell):
        if cell["name"] not in self.domains:
            if cell["kind"] == "register":
                port = SEQUENTIAL[cell["type"]]
            elif cell["kind"] == "clock_gate":
                port = "CLK"
            else:
                port = MACRO_CLOCKS[cell["type"]]
            self.domains[cell["name"]] = self.clock_domain(cell, port)
        return self.domains[cell["name"]]

    # A net goes by its shortest wire name, preferably one declared in the given scope.
    def net_name(self, bit, scope=""):
        candidates = [(not name.startswith(scope), len(name), name, net)
                      for name, net in self.netnames.items() if bit in net["bits"] and not net["hide_name"]]
        if not candidates:
            return f"net {bit}"
        name, net = min(candidates)[2:]
        return name if len(net["bits"]) == 1 else f"{name}[{net['bits'].index(bit)}]"

    # Word-level cells other than bitwise ones are taken to carry every input bit to every output bit.
    def fanout(self, cell, port, index):
        connections = cell["connections"]
        output = connections["Y"]
        if cell["type"] in BITWISE and len(connections[port]) == len(output):
            return [output[index]]
        return output

    def reached(self, cell, port, index):
        if cell["kind"] != "register":
            return [(cell, None)]
        width = len(cell["connections"]["Q"])
        if len(cell["connections"][port]) == width:
            return [(cell, index)]
        return [(cell, bit) for bit in range(width)]

    # The trace ends at every register: a path on through a register of the synchronizer's own domain
    # is timed by the SDC, and a register of another domain is itself the finding.
    def trace(self, start_bits):
        seen = set(start_bits)
        pending = list(start_bits)
        elements = set()
        found = []
        while pending:
            bit = pending.pop()
            for cell, port, index in self.sinks.get(bit, []):
                if cell["kind"] == "logic":
                    for next_bit in self.fanout(cell, port, index):
                        if next_bit not in seen:
                            seen.add(next_bit)
                            pending.append(next_bit)
                elif cell["kind"] != "none":
                    for element in self.reached(cell, port, index):
                        key = (element[0]["name"], element[1])
                        if key not in elements:
                            elements.add(key)
                            found.append(element)
        return found

    def element_name(self, cell, index):
        if index is None:
            return cell_name(cell)
        scope = cell_name(cell).split(".$")[0] + "."
        return self.net_name(cell["connections"]["Q"][index], scope)


def synchronizers(netlist):
    found = []
    for cell in netlist.cells:
        if cell["type"] == "$scopeinfo" and cell["attributes"].get("module", "").split("$")[0] == SYNCHRONIZER:
            scope = cell["attributes"]["hdlname"]
            name = scope.replace(" ", ".")
            flops = [flop for flop in netlist.cells
                     if flop["kind"] == "register" and cell_name(flop).startswith(name + ".")]
            domains = {netlist.element_domain(flop) for flop in flops}
            if len(domains) != 1:
                raise CheckError(f"{name}: flops on {len(domains)} clock domains")
            output_bits = [bit for net in netlist.netnames.values()
                           if net["attributes"].get("hdlname", "").rsplit(" ", 1)[0] == scope
                           and int(net["attributes"].get("port_output", "0"), 2)
                           for bit in net["bits"]]
            if not output_bits:
                raise CheckError(f"{name}: no output port")
            found.append((name, domains.pop(), output_bits))
    if not found:
        raise CheckError(f"no instance of {SYNCHRONIZER}")
    return found


def main(path, clocks):
    try:
        netlist = Netlist(path, clocks)
        for cell in netlist.cells:
            if cell["kind"] in ("register", "clock_gate", "macro"):
                netlist.element_domain(cell)

        failed = 0
        for name, domain, output_bits in sorted(synchronizers(netlist)):
            elements = netlist.trace(output_bits)
            crossing = [(cell, index) for cell, index in elements if netlist.element_domain(cell) != domain]
            crossing.sort(key=lambda element: (cell_name(element[0]), element[1] or 0))
            for cell, index in crossing:
                what = {"register": "flop", "clock_gate": "clock-gate latch", "macro": "macro input"}[cell["kind"]]
                print(f"FAIL  {name} ({domain}) reaches {what} {netlist.element_name(cell, index)} ({netlist.element_domain(cell)})")
            state = "FAIL" if crossing else "pass"
            print(f"{state}  {name} ({domain}): {len(elements)} elements reached, {len(crossing)} in another domain")
            failed += len(crossing)
    except CheckError as error:
        print(f"ERROR {error}")
        print("reset crossing: check did not run")
        return 2

    print(f"reset crossing: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2:]))
