# =============================================================================
# cells.py : cell classes read from the generated cell models
# =============================================================================

import re
from dataclasses import dataclass, field

_MODULE = re.compile(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", re.M | re.S)
_PORT = re.compile(r"(input|output)\s+(?:wire|logic|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)")


@dataclass
class CellModel:
    name: str
    outputs: list = field(default_factory=list)
    inputs: list = field(default_factory=list)
    body: str = ""

    def function(self, pin):
        match = re.search(r"assign\s+%s\s*=\s*(.*?);" % pin, self.body)
        return match.group(1).strip() if match else None

    @property
    def sequential(self):
        return "posedge clock_edge" in self.body

    @property
    def latch(self):
        return "always_latch" in self.body and not self.clock_gate

    @property
    def clock_gate(self):
        return "GCLK" in self.outputs

    @property
    def scan(self):
        return self.sequential and "SI" in self.inputs and "SE" in self.inputs

    def passes(self):
        """(input, inverted) for a one-input buffer or inverter, else None."""
        if len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        function = self.function(self.outputs[0])
        source = self.inputs[0]
        if function == source:
            return source, False
        if function in ("~" + source, "~(%s)" % source):
            return source, True
        return None


def read(paths):
    models = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, ports, body in _MODULE.findall(text):
            model = CellModel(name, body=body)
            for direction, pin in _PORT.findall(ports):
                (model.outputs if direction == "output" else model.inputs).append(pin)
            models[name] = model
    return models


def output_pins(models, netlists):
    """Function giving the output pins of a cell, a macro or a block module."""
    def pins(cell):
        if cell in models:
            return models[cell].outputs
        if cell in netlists:
            return [port for port, (direction, _) in netlists[cell].ports.items() if direction == "output"]
        raise KeyError("no model of %s" % cell)
    return pins
