import os
import sys

import odb

sys.path.insert(0, "flow/common")
import scan  # noqa: E402
sys.path.insert(0, "flow/top")
import crossings  # noqa: E402
from session import open_design  # noqa: E402

level_dir = os.environ["LEVEL_DIR"]
design, tcl = open_design()


def setting(name):
    return tcl(f"set {name}")


tcl("set stage_input 3_pdn.odb")
tcl("source flow/common/session.tcl")
tcl("source flow/top/settings.tcl")
tcl(f"set_routing_layers -signal {setting('top_min_layer')}-{setting('top_max_layer')}")

# SCAN SWAP
synchronizers = scan.read_synchronizers(f"{level_dir}/sync_flops.txt")
flops, skipped = scan.swap_flops(design, synchronizers, "scan_en")
print(f"scan: {len(flops)} flops swapped, {len(skipped)} kept off the chains")
for name in skipped:
    print(f"scan: kept off the chains: {name}")

# RING NODE IN THE BAND
# The ring_clk flops are held in the band above the two west columns, so
# that only the ring wires run up the vertical channel from the south pins.
# Left free, the node and the logic behind its registers settle in the
# channel next to those pins.
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
slice_edges = sorted({inst.getBBox().xMax() for inst in block.getInsts() if inst.getMaster().isBlock()})
band_bottom = die.yMax() - design.micronToDBU(float(setting("top_band_height")))
ring_flops = [inst for inst in block.getInsts()
              if inst.getMaster().getName().startswith(("DFF", "SDF"))
              and scan.clock_root(inst.findITerm("CLK")) == "ring_clk"]
region = odb.dbRegion_create(block, "ring_node")
odb.dbBox_create(region, core.xMin(), band_bottom, slice_edges[1], core.yMax())
region.setRegionType("INCLUSIVE")
for inst in ring_flops:
    region.addInst(inst)
print(f"place: {len(ring_flops)} ring_clk flops held in the band")

# TILE-ENGINE REGISTER SLICES
# Each bit of a register slice, its output flop and its skid flop, is placed
# in the channel west of the east column, in the row nearest its pin, and
# held there through global placement. Left free, the placer pulls them
# part-way along the vertical channels, and neither the crossing nor the
# port path then has the whole cycle. They are freed again for legalizing,
# which keeps their padding.
site = block.getRows()[0].getSite().getWidth()
slice_boxes = sorted((inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()),
                     key=lambda box: (box.xMin(), box.yMin()))
east_column = max(box.xMin() for box in slice_boxes)
channel_west = max(box.xMax() for box in slice_boxes if box.xMax() < east_column)
register_pitch = int(setting("top_register_pitch")) * site
ports = {bterm.getName().replace("\\", ""): bterm for bterm in block.getBTerms()}


def port_y(name):
    box = ports[name].getBPins()[0].getBBox()
    return (box.yMin() + box.yMax()) // 2


def port_flop(name):
    """The flop that drives a port, directly or through one inverter or buffer."""
    net = ports[name].getNet()
    for _ in range(2):
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            break
        inst = driver.getInst()
        if inst.getMaster().getName().startswith(("DFF", "SDF")):
            return inst
        net = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal()).getNet()
    raise SystemExit(f"place: no register drives {name}")


# Free slots of each channel row, from the east end, one register pitch apart
occupied = {}
for inst in block.getInsts():
    box = inst.getBBox()
    if inst.isPlaced() and channel_west <= box.xMin() < east_column:
        occupied.setdefault(box.yMin(), []).append(box)
slots = {}
for row in block.getRows():
    box = row.getBBox()
    if box.xMin() < channel_west or box.xMax() > east_column:
        continue
    taken = occupied.get(box.yMin(), [])
    free = []
    x = box.xMax() - register_pitch + site
    while x >= box.xMin() + site:
        if all(x + register_pitch - site <= other.xMin() - site or x >= other.xMax() + site for other in taken):
            free.append(x)
        x -= register_pitch
    slots[box.yMin()] = (row, free)
if not slots:
    raise SystemExit("place: no rows in the channel west of the east column")


row_height = block.getRows()[0].getSite().getHeight()


def hold(inst, y):
    """Fix inst in the free slot nearest to y."""
    rows = sorted(slots, key=lambda row_y: abs(row_y + row_height // 2 - y))
    for row_y in rows:
        row, free = slots[row_y]
        if free:
            inst.setOrient(row.getOrient())
            inst.setLocation(free.pop(0), row_y)
            inst.setPlacementStatus("FIRM")
            return
    raise SystemExit("place: the channel has no slot left for the register slices")


held = []
for slice_index in [int(value) for value in setting("top_register_slices").split()]:
    prefix = f"u_te_skid_{slice_index}."
    skid = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()
            if inst.getName().startswith(prefix)}
    for bit in range(48):
        port = f"te_data[{48 * slice_index + bit}]"
        pair = [port_flop(port), skid.get(f"{prefix}skid_data[{bit}]$_DFFE_PP_")]
        if pair[1] is None:
            raise SystemExit(f"place: no skid flop for {port}")
        for inst in pair:
            hold(inst, port_y(port))
            held.append(inst)
    for name in ("out_valid", "skid_valid"):
        inst = next((inst for key, inst in skid.items() if key.startswith(f"{prefix}{name}$")), None)
        if inst is None:
            raise SystemExit(f"place: no flop {prefix}{name}")
        hold(inst, port_y(f"te_valid[{slice_index}]"))
        held.append(inst)
    # The reset gate after the valid register
    gate = next((iterm.getInst() for iterm in ports[f"te_valid[{slice_index}]"].getNet().getITerms()
                 if iterm.isOutputSignal()), None)
    if gate is None:
        raise SystemExit(f"place: nothing drives te_valid[{slice_index}]")
    if gate.getPlacementStatus() != "FIRM":
        hold(gate, port_y(f"te_valid[{slice_index}]"))
        held.append(gate)
register_slice_cells = list(held)

# The reset synchronizer that gates the tile-engine valids sits in the same
# channel, level with the middle of the te_valid pins. Where synthesis has
# merged it with the core's synchronizer, the merged pair is held there,
# since the west loads have the longer budget.
valid_y = sum(port_y(f"te_valid[{index}]") for index in range(8)) // 8
synchronizer = [inst for inst in block.getInsts() if inst.getName().startswith("u_reset_ctrl.te_sync_q")]
if not synchronizer:
    synchronizer = [inst for inst in block.getInsts() if inst.getName().startswith("u_reset_ctrl.sync_q")]
if not synchronizer:
    raise SystemExit("place: no reset synchronizer for the tile-engine valids")
for inst in synchronizer:
    hold(inst, valid_y)
    held.append(inst)
print(f"place: {len(held)} register slice and synchronizer flops held in the channel at x "
      f"{channel_west / dbu:.1f} to {east_column / dbu:.1f} um")

# REPEATERS ON NETS ACROSS THE SLICES
# A wire over a slice can have no buffer on it, so every net that crosses
# a slice gets a repeater in the channel in front of each slice it crosses,
# held there and kept from the repairs. Each segment is then one slice long.
repeater_master = design.getDb().findMaster(setting("top_repeater_cell"))
repeaters = crossings.place_repeaters(block, repeater_master,
                                      design.micronToDBU(float(setting("top_repeater_gap"))), core.yMax(),
                                      register_slice_cells)
print(f"place: {len(repeaters)} repeaters on nets across the slices")

# CHANNELS KEPT FOR REPEATERS
# Partial blockages keep the band's logic out of the channels between the
# slices, which carry the repeaters of the bus, the tile-engine outputs and
# the ring wires. The legalizer takes any blockage as a hard one, so they
# are removed again after global placement, and repair buffers go there.
channel_blockages = []
slice_boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
slices_north = max(box.yMax() for box in slice_boxes)
column_edges = sorted({(box.xMin(), box.xMax()) for box in slice_boxes})
for (_, west), (east, _) in zip(column_edges, column_edges[1:]):
    channel_blockages.append((west, core.yMin(), east, slices_north))
row_edges = sorted({(box.yMin(), box.yMax()) for box in slice_boxes})
for (_, south), (north, _) in zip(row_edges, row_edges[1:]):
    channel_blockages.append((core.xMin(), south, core.xMax(), north))
channel_blockages = [odb.dbBlockage_create(block, *box) for box in channel_blockages]
for blockage in channel_blockages:
    blockage.setMaxDensity(float(setting("top_channel_density")))

# GLOBAL PLACEMENT
tcl(f"global_placement -density {setting('top_place_density')} -timing_driven -routability_driven")
for blockage in channel_blockages:
    odb.dbBlockage_destroy(blockage)
for inst in held + repeaters:
    inst.setPlacementStatus("PLACED")

# SCAN STITCH
# The top's own chains take the ports above the slices' 48.
chains = scan.stitch(design, flops, int(setting("top_scan_first")),
                     int(setting("top_scan_chains")), int(setting("top_max_chain")),
                     f"{level_dir}/scan_chains.json")
for chain in chains:
    print(f"scan: chain {chain['chain']} on {chain['clock']}, {chain['length']} flops")

# PORT BUFFERS AND ELECTRICAL REPAIR
# The segments to the east pins take their port buffers too.
crossings.keep_segments(repeaters, False)
tcl("buffer_ports")
crossings.keep_segments(repeaters, True)
tcl("repair_design")

tcl("report_stage 4_place")
tcl("source flow/top/report.tcl")
tcl("estimate_parasitics -placement")
tcl("report_crossings 4_place")
tcl("report_top_cells 4_place")
design.writeDb(f"{level_dir}/4_place.odb")
