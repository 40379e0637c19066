import json
import sys

# Every clock gate of the proof model is a latch open while its clock is low and an AND of the clock with the
# latch. A flop on the gated clock then loads exactly when the latch input was high before the rising edge, so
# it is rewritten as a flop on the clock with that enable, and the whole design steps once a cycle.
design_path = sys.argv[1]
design = json.load(open(design_path))
changed = 0

for module in design["modules"].values():
    cells = module["cells"]
    drivers = {}
    for name, cell in cells.items():
        if cell["type"] == "$mux" and len(cell["connections"]["Y"]) == 1:
            drivers[cell["connections"]["Y"][0]] = cell

    # the latch input as seen while the clock is low, past the select on the clock that proc leaves in front
    def low_phase(bit, clock):
        cell = drivers.get(bit)
        if cell is not None and cell["connections"]["S"][0] == clock:
            return low_phase(cell["connections"]["A"][0], clock)
        return bit

    latches = {}
    for name, cell in cells.items():
        if cell["type"] == "$dlatch" and int(cell["parameters"]["EN_POLARITY"], 2) == 0:
            clock = cell["connections"]["EN"][0]
            latches[cell["connections"]["Q"][0]] = (clock, low_phase(cell["connections"]["D"][0], clock))

    gated = {}
    for name, cell in cells.items():
        if cell["type"] != "$and" or len(cell["connections"]["Y"]) != 1:
            continue
        a = cell["connections"]["A"][0]
        b = cell["connections"]["B"][0]
        for clock, latch in ((a, b), (b, a)):
            if latch in latches and latches[latch][0] == clock:
                gated[cell["connections"]["Y"][0]] = (clock, latches[latch][1])

    for name, cell in cells.items():
        if cell["type"] != "$dff" or cell["connections"]["CLK"][0] not in gated:
            continue
        if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
            sys.exit(f"ungate: {name} takes the falling edge of a gated clock")
        clock, enable = gated[cell["connections"]["CLK"][0]]
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["connections"]["CLK"] = [clock]
        cell["connections"]["EN"] = [enable]
        cell["port_directions"]["EN"] = "input"
        changed += 1

    for name, cell in cells.items():
        if cell["type"] in ("$dff", "$dffe") and cell["connections"]["CLK"][0] in gated:
            sys.exit(f"ungate: {name} is still on a gated clock")

json.dump(design, open(design_path, "w"))
print(f"ungate: {changed} flops moved from gated clocks to enables")
