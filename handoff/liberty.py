import re

GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(direction|function|clock_gating_integrated_cell)\s*:\s*\"?([^\";]*)\"?\s*;")


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.clock_gate = False

    def inputs(self):
        return [pin for pin, way in self.directions.items() if way == "input"]

    def outputs(self):
        return [pin for pin, way in self.directions.items() if way == "output"]

    def kind(self):
        """'buffer' or 'inverter' for a cell with one input and one output that passes it, else None."""
        inputs = self.inputs()
        outputs = self.outputs()
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = self.functions.get(outputs[0], "").replace(" ", "")
        if function in (inputs[0], f"({inputs[0]})"):
            return "buffer"
        if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
            return "inverter"
        return None


def read_cells(path):
    cells = {}
    stack = []
    cell = None
    pin = None
    for line in open(path):
        opened = GROUP.match(line)
        if opened:
            group, name = opened.groups()
            stack.append(group)
            if group == "cell":
                cell = cells.setdefault(name, Cell(name))
            elif group == "pin" and stack[-2:-1] == ["cell"]:
                pin = name
            elif group in ("ff", "latch", "statetable") and cell is not None:
                cell.sequential = True
            line = line[opened.end():]
        attribute = ATTRIBUTE.match(line)
        if attribute and attribute.group(1) == "clock_gating_integrated_cell" and cell is not None:
            cell.clock_gate = True
        elif attribute and pin is not None and stack[-1] == "pin":
            key, value = attribute.groups()
            if key == "direction":
                cell.directions[pin] = value.strip()
            else:
                cell.functions[pin] = value.strip()
        stack += ["?"] * line.count("{")
        for _ in range(line.count("}")):
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            group = stack.pop()
            if group == "pin":
                pin = None
            elif group == "cell":
                cell = None
    if stack:
        raise ValueError(f"{path}: {len(stack)} groups left open")
    return cells
