import math
import os
import re
import sys

import odb

sys.path.insert(0, "flow/common")
from session import open_design  # noqa: E402

level_dir = os.environ["LEVEL_DIR"]
design, tcl = open_design()


def setting(name):
    return float(tcl(f"set {name}"))


def um(value):
    return design.micronToDBU(value)


def snap_down(value, grid):
    return math.floor(value / grid + 1e-6) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-6) * grid


# NETLIST
tcl("source flow/common/libraries.tcl")
tcl("source flow/top/settings.tcl")
tcl("source flow/slice/settings.tcl")
tcl(f"read_verilog {level_dir}/1_synth.v")
tcl("link_design tbu_top")
tcl("set_thread_count $::env(THREADS)")
tcl("set_dont_use $dont_use_cells")
tcl("read_sdc constraints/tbu_top_func.sdc")
tcl("source $platform/setRC.tcl")

block = design.getBlock()
db = design.getDb()
db_tech = db.getTech()

# OUTLINE FROM THE SLICE
# Column and row pitches are rounded down to the slice grid, so a channel
# comes out slightly under its setting and never over it.
slice_master = db.findMaster(tcl("set top_slice_master"))
slice_width = slice_master.getWidth() / um(1)
slice_height = slice_master.getHeight() / um(1)
grid_x = setting("top_slice_grid_x")
grid_y = setting("top_slice_grid_y")
columns = int(setting("top_slice_columns"))
rows = int(setting("top_slice_rows"))
channel = setting("top_channel_width")
edge = setting("top_edge_margin")
margin = setting("top_core_margin")

column_pitch = snap_down(slice_width + channel, grid_x)
row_pitch = snap_down(slice_height + channel, grid_y)
west_edge = snap_up(edge, grid_x)
south_edge = snap_up(edge, grid_y)
width = round(snap_up(west_edge + (columns - 1) * column_pitch + slice_width + edge, grid_x), 3)
slices_top = south_edge + (rows - 1) * row_pitch + slice_height

# BAND
# The outline is frozen, so the band keeps its height and the netlist's
# growth shows as the band's utilization: the top's own cells, grown by
# the scan twins and repair, over the band and the channel under it, less
# the keep-out. The stage stops where that passes the band's limit.
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in block.getInsts() if not inst.getMaster().isBlock()) / um(1) ** 2
keepout = setting("top_keepout_size")
band = setting("top_band_height")
height = round(snap_up(slices_top + channel + band, 0.27), 3)
band_area = width * (height - slices_top) - keepout ** 2
band_utilization = cell_area * setting("top_cell_growth") / band_area
print(f"floorplan: top cells {cell_area:.1f} um2, band {height - slices_top - channel:.2f} um, "
      f"{100 * band_utilization:.1f}% of the band and its channel after growth")
if band_utilization > setting("top_band_utilization"):
    raise SystemExit("floorplan: the top's cells outgrow the frozen band")
print(f"floorplan: slice {slice_width:.3f} x {slice_height:.3f} um, "
      f"channels {column_pitch - slice_width:.3f} and {row_pitch - slice_height:.3f} um")
print(f"floorplan: outline {width:.3f} x {height:.3f} um")

odb.dbStringProperty_create(block, "top_band_height", f"{height - slices_top - channel:.3f}")
tcl(f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {width} {height}}} "
    f"-core_area {{{margin} {margin} {width - margin} {height - margin}}}")
tcl("source $platform/openRoad/make_tracks.tcl")

# SLICES
# Slice s sits in row s / 4, counted from the north, and column s % 4,
# counted from the west. All keep R0 so that every key port faces the band.
slices = sorted((inst for inst in block.getInsts() if inst.getMaster() == slice_master),
                key=lambda inst: int(re.search(r"(\d+)$", inst.getName()).group(1)))
if len(slices) != columns * rows:
    raise SystemExit(f"floorplan: expected {columns * rows} slices, found {len(slices)}")
origin = []
for index, inst in enumerate(slices):
    row, column = divmod(index, columns)
    x = west_edge + column * column_pitch
    y = south_edge + (rows - 1 - row) * row_pitch
    inst.setOrient("R0")
    inst.setLocation(um(x), um(y))
    inst.setPlacementStatus("FIRM")
    origin.append((x, y))

# DFM RULES
tcl("source flow/dfm_rules.tcl")

# ROWS UNDER THE KEEP-OUT
# Row cutting leaves placement blockages alone, so the rows under the
# keep-out are trimmed here to keep rails and end caps out of it.
for blockage in block.getBlockages():
    if blockage.isSoft():
        continue
    box = blockage.getBBox()
    for row in list(block.getRows()):
        row_box = row.getBBox()
        if (row_box.yMax() <= box.yMin() or row_box.yMin() >= box.yMax()
                or row_box.xMax() <= box.xMin() or row_box.xMin() >= box.xMax()):
            continue
        site = row.getSite()
        site_width = site.getWidth()
        name, orient = row.getName(), row.getOrient()
        west_sites = (box.xMin() - row_box.xMin()) // site_width
        east_start = row_box.xMin() + math.ceil((box.xMax() - row_box.xMin()) / site_width) * site_width
        east_sites = (row_box.xMax() - east_start) // site_width
        odb.dbRow_destroy(row)
        if west_sites > 0:
            odb.dbRow_create(block, f"{name}_west", site, row_box.xMin(), row_box.yMin(),
                             orient, "HORIZONTAL", west_sites, site_width)
        if east_sites > 0:
            odb.dbRow_create(block, f"{name}_east", site, east_start, row_box.yMin(),
                             orient, "HORIZONTAL", east_sites, site_width)

# TAPS AND ROWS AROUND SLICES
halo = setting("top_slice_halo")
tcl(f"tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L "
    f"-halo_width_x {halo} -halo_width_y {halo}")

# PINS
# Bit-blasted netlists escape the brackets of port names.
ports = {bterm.getName().replace("\\", ""): bterm for bterm in block.getBTerms()}
pin_length = setting("top_pin_length")
die = block.getDieArea()
taken = set()


def tracks(layer_name, along_x):
    grid = block.findTrackGrid(db_tech.findLayer(layer_name))
    return grid.getGridX() if along_x else grid.getGridY()


def nearest(values, target):
    return min(values, key=lambda value: abs(value - target))


def place(name, layer_name, position, side):
    bterm = ports.get(name)
    if bterm is None:
        raise SystemExit(f"floorplan: no port {name}")
    if (layer_name, side, position) in taken:
        raise SystemExit(f"floorplan: {name} lands on a track already taken")
    taken.add((layer_name, side, position))
    layer = db_tech.findLayer(layer_name)
    half = layer.getWidth() // 2
    length = um(pin_length)
    if side == "west":
        box = (die.xMin(), position - half, die.xMin() + length, position + half)
    elif side == "east":
        box = (die.xMax() - length, position - half, die.xMax(), position + half)
    else:
        box = (position - half, die.yMin(), position + half, die.yMin() + length)
    pin = odb.dbBPin.create(bterm)
    odb.dbBox.create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")


def bus(name, low, high):
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def slice_pins(pattern):
    boxes = [mterm.getBBox() for mterm in slice_master.getMTerms()
             if re.fullmatch(pattern, mterm.getName())]
    if not boxes:
        raise SystemExit(f"floorplan: the slice abstract has no pin matching {pattern}")
    return boxes


# Projection port beside the band, every other M4 track from the north end down
west_layer = tcl("set top_pin_layer_west")
west_pins = ["proj_valid", "proj_ready", "proj_last"] + bus("proj_data", 0, 167) + ["clk", "rst_n"]
band_tracks = [y for y in tracks(west_layer, False)
               if height - setting("top_band_height") < y / um(1) < height - 1.0]
band_tracks = band_tracks[::-2]
if len(band_tracks) < len(west_pins):
    raise SystemExit("floorplan: the projection pins do not fit beside the band")
for name, y in zip(west_pins, band_tracks):
    place(name, west_layer, y, "west")

# Tile-engine ports of each row on the east column's reserved M6 tracks,
# centred on the slices' own te pins, so the west columns' outputs run
# straight across the slices east of them. The pins take every other
# reserved track, since the wires of three columns cross the east column
# on those tracks alone.
pin_step = int(setting("top_te_pin_step"))
east_layer = tcl("set top_pin_layer_east")
reserved_period = int(setting("slice_reserved_period"))
te_boxes = slice_pins(r"te_.*")
te_centre = sum((box.yMin() + box.yMax()) // 2 for box in te_boxes) // len(te_boxes)
m6_tracks = tracks(east_layer, False)
for row in range(rows):
    members = range(row * columns, (row + 1) * columns)
    names = []
    for index in members:
        names += [f"te_valid[{index}]", f"te_ready[{index}]"] + bus("te_data", 48 * index, 48 * index + 47)
    east_x, east_y = origin[row * columns + columns - 1]
    slice_first = nearest(m6_tracks, um(east_y))
    first_index = m6_tracks.index(slice_first)
    reserved = [y for y in m6_tracks[first_index::reserved_period]
                if um(east_y) < y < um(east_y + slice_height)]
    centre = reserved.index(nearest(reserved, um(east_y) + te_centre))
    span = len(names) * pin_step
    start = centre - span // 2
    if start < 0 or start + span > len(reserved):
        raise SystemExit("floorplan: the tile-engine pins do not fit beside their row")
    for name, y in zip(names, reserved[start:start + span:pin_step][::-1]):
        place(name, east_layer, y, "east")

# Scan pins under each column, the south slice's chains first and then the
# north slice's, whose wires run down over the south slice on M7.
south_layer = tcl("set top_pin_layer_south")
south_tracks = tracks(south_layer, True)
south_step = 4
scan_west = min(box.xMin() for box in slice_pins(r"scan_.*"))
for column in range(columns):
    names = []
    for index in (column + columns, column):
        names += [name for chain in range(6 * index, 6 * index + 6)
                  for name in (f"scan_in[{chain}]", f"scan_out[{chain}]")]
    first = south_tracks.index(nearest(south_tracks, um(origin[column][0]) + scan_west))
    for position, name in enumerate(names):
        place(name, south_layer, south_tracks[first + position * south_step], "south")

# Ring, scan enable and the top's own chains at the foot of one vertical channel
ring_column = int(setting("top_ring_channel"))
channel_centre = um(origin[ring_column][0] + slice_width + (column_pitch - slice_width) / 2)
first_chain = int(setting("top_scan_first"))
last_chain = first_chain + int(setting("top_scan_chains")) - 1
ring_pins = (["ring_clk", "ring_rst_n", "ring_in_valid"] + bus("ring_in_data", 0, 7)
             + ["ring_out_valid"] + bus("ring_out_data", 0, 7) + ["scan_en"]
             + [name for chain in range(first_chain, last_chain + 1)
                for name in (f"scan_in[{chain}]", f"scan_out[{chain}]")])
centre = south_tracks.index(nearest(south_tracks, channel_centre))
first = centre - south_step * (len(ring_pins) // 2)
for position, name in enumerate(ring_pins):
    place(name, south_layer, south_tracks[first + position * south_step], "south")

unplaced = [name for name, bterm in ports.items() if not bterm.getBPins()]
if unplaced:
    raise SystemExit(f"floorplan: ports without a place: {' '.join(unplaced[:20])}")

# ROUTING LAYERS
tcl(f"set_routing_layers -signal [set top_min_layer]-[set top_max_layer]")

# REPORT
tcl("source flow/common/report.tcl")
tcl("report_stage 2_floorplan")
tcl("source flow/top/report.tcl")
tcl("report_top_cells 2_floorplan")
design.writeDb(f"{level_dir}/2_floorplan.odb")
