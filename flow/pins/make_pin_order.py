#!/usr/bin/env python3
# ============================================================================
# make_pin_order.py  Writes the edge pin order files from the RTL
# ============================================================================

import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TOP = ROOT / "rtl" / "c2c_gateway.sv"
PACKAGE = ROOT / "rtl" / "c2c_pkg.sv"
OUT = ROOT / "flow" / "pins"

# ----------------------------------------------------------------------------
# Port list
# ----------------------------------------------------------------------------

def package_constants():
    constants = {}
    for match in re.finditer(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", PACKAGE.read_text()):
        constants[match.group(1)] = int(match.group(2))
    return constants


def evaluate(expression, constants):
    text = re.sub(r"\b[A-Z_][A-Z0-9_]*\b", lambda m: str(constants[m.group(0)]), expression)
    if not re.fullmatch(r"[\d\s+\-*]+", text):
        raise ValueError(f"cannot evaluate '{expression}'")
    return int(eval(text))


def ports():
    constants = package_constants()
    header = TOP.read_text().split(");", 1)[0]
    found = []
    pattern = re.compile(r"^\s*(input|output)\s+logic\s*(\[([^:\]]+):([^\]]+)\])?\s*(\w+)\s*,?\s*(//.*)?$")
    for line in header.splitlines():
        stripped = line.strip()
        if not stripped.startswith(("input", "output")):
            continue
        match = pattern.match(line)
        if not match:
            raise ValueError(f"unparsed port line: {stripped}")
        direction, _, high, low, name = match.group(1, 2, 3, 4, 5)
        if high is None:
            bits = [name]
        else:
            first, last = evaluate(high, constants), evaluate(low, constants)
            step = -1 if first > last else 1
            bits = [f"{name}[{index}]" for index in range(first, last + step, step)]
        found.append((name, direction, bits))
    return found


# ----------------------------------------------------------------------------
# Edge orders
# ----------------------------------------------------------------------------

def bits_of(table, *names):
    order = []
    for name in names:
        if name not in table:
            raise KeyError(f"port {name} is not in {TOP.name}")
        order.extend(table.pop(name))
    return order


def alternate(order, layers):
    return [(pin, layers[index % 2]) for index, pin in enumerate(order)]


def edge_orders():
    table = {name: bits for name, _, bits in ports()}

    def reverse(bits):
        return list(reversed(bits))

    # West edge, listed north to south. Control pins sit at the die's middle,
    # next to the allocator and the tracker pair, and bit 0 of each bus is
    # nearest to them.
    west_north = bits_of(table, "link_rx_data") + bits_of(table, "link_rx_valid", "link_rx_credit")
    west_south = bits_of(table, "link_tx_credit", "link_tx_valid") + reverse(bits_of(table, "link_tx_data"))

    # East edge, listed north to south. TXDAT faces the inbound buffer along
    # the north edge and RXDAT the outbound buffer along the south edge.
    east_north = (
        bits_of(table, "mesh_txdat_flit")
        + bits_of(table, "mesh_txdat_flitv", "mesh_txdat_flitpend", "mesh_txdat_lcrdv")
        + bits_of(table, "mesh_txrsp_flit")
        + bits_of(table, "mesh_txrsp_flitv", "mesh_txrsp_flitpend", "mesh_txrsp_lcrdv")
        + bits_of(table, "mesh_txreq_flit")
        + bits_of(table, "mesh_txreq_flitv", "mesh_txreq_flitpend", "mesh_txreq_lcrdv")
        + bits_of(table, "mesh_txsactive", "mesh_txlinkactivereq", "mesh_txlinkactiveack")
    )
    east_south = (
        bits_of(table, "mesh_rxsactive", "mesh_rxlinkactivereq", "mesh_rxlinkactiveack")
        + bits_of(table, "mesh_rxrsp_lcrdv", "mesh_rxrsp_flitpend", "mesh_rxrsp_flitv")
        + reverse(bits_of(table, "mesh_rxrsp_flit"))
        + bits_of(table, "mesh_rxsnp_lcrdv", "mesh_rxsnp_flitpend", "mesh_rxsnp_flitv")
        + reverse(bits_of(table, "mesh_rxsnp_flit"))
        + bits_of(table, "mesh_rxdat_lcrdv", "mesh_rxdat_flitpend", "mesh_rxdat_flitv")
        + reverse(bits_of(table, "mesh_rxdat_flit"))
    )

    # South edge, listed west to east, with clk_core in the middle
    south = (
        bits_of(table, "scan_in", "scan_en", "scan_mode", "rst_core_n", "clk_core", "rst_apb_n", "clk_apb")
        + bits_of(table, "apb_psel", "apb_penable", "apb_pwrite", "apb_pprot", "apb_paddr", "apb_pstrb")
        + bits_of(table, "apb_pwdata", "apb_prdata", "apb_pready", "apb_pslverr", "apb_irq", "scan_out")
    )

    if table:
        raise KeyError(f"ports without an edge: {', '.join(sorted(table))}")

    return {
        "west_north": ("west edge, north half, north to south", alternate(west_north, ("M4", "M6"))),
        "west_south": ("west edge, south half, north to south", alternate(west_south, ("M4", "M6"))),
        "east_north": ("east edge, north half, north to south", alternate(east_north, ("M4", "M6"))),
        "east_south": ("east edge, south half, north to south", alternate(east_south, ("M4", "M6"))),
        "south": ("south edge, west to east", [(pin, "M5") for pin in south]),
    }


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def main():
    for name, (title, pins) in edge_orders().items():
        lines = [f"# {title}, {len(pins)} pins"]
        lines += [f"{pin:32s} {layer}" for pin, layer in pins]
        (OUT / f"{name}.txt").write_text("\n".join(lines) + "\n")
        print(f"{name}.txt: {len(pins)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
