# ============================================================================
# eco_apply.py
# Functional patch, scan and clock hookup on the released database
# ============================================================================
# Run as: openroad -python -exit flow/eco_apply.py IN.odb PATCH.json OUT.odb LISTS_DIR

import json
import re
import sys
from collections import defaultdict

import odb

SCAN_FLOP = "sg13g2_sdfrbpq_1"
FANOUT_LIMIT = 8
BIN_UM = 20.0
BIN_TARGET = 0.55
FLOP_LEAF_UM = 80.0
FLOP_RINGS = 8
FLOP_BIN_TARGET = 0.85
MACRO_HALO_UM = 10.0
LEAF_REACH_UM = 60.0
LEAF_SEARCH_UM = 400.0
LEAF_BOX_UM = 400.0
FLOP_GAPS = 12
SCAN_REACH_UM = 400.0
MEDIAN_PASSES = 30

source_odb, patch_path, target_odb, lists_dir = sys.argv[1:5]

db = odb.dbDatabase.create()
odb.read_db(db, source_odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
patch = json.load(open(patch_path))


class PatchError(Exception):
    pass


# ----------------------------------------------------------------------------
# Names and lookups
# ----------------------------------------------------------------------------

# The database keeps a netlist's escaped names with their brackets escaped
# again, so both spellings are tried.
def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def find_inst(name):
    inst = block.findInst(name) or block.findInst(database_name(name))
    if inst is None:
        raise PatchError(f"no instance {name}")
    return inst


def find_net(name):
    return block.findNet(name) or block.findNet(database_name(name))


def is_diode(inst):
    return inst.getMaster().getName().startswith("sg13g2_antenna")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    return [it for it in net.getITerms() if it.isInputSignal() and not is_diode(it.getInst())]


def pin_xy(iterm):
    inst = iterm.getInst()
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0)


def net_anchor(net):
    """Place of a net's driver, or of its port."""
    source = driver(net)
    if source is not None:
        return pin_xy(source)
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        return ((box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0)
    return None


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def is_scan_flop(inst):
    return inst.getMaster().findMTerm("SCD") is not None


def clock_root(iterm):
    net = iterm.getNet()
    gates = []
    for _ in range(64):
        if net is None:
            return None, gates
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName(), gates
        source = driver(net)
        if source is None:
            return None, gates
        inst = source.getInst()
        if inst.findITerm("GCLK") is not None:
            gates.append(inst.getName())
            net = inst.findITerm("CLK").getNet()
        elif inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_clkbuf", "sg13g2_dlygate")):
            net = inst.findITerm("A").getNet()
        else:
            return None, gates
    return None, gates


def leaf_nets():
    found = []
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        sinks = [it for it in net.getITerms() if it.getMTerm().getName() == "CLK" and is_scan_flop(it.getInst())]
        if sinks:
            found.append(net)
    return found


def engine_of(name):
    name = name.replace("\\", "")
    return name.split(".")[0] if name.startswith("engine[") else ""


leaves = leaf_nets()
leaf_info = {}
for net in leaves:
    sinks = [it for it in net.getITerms() if it.getMTerm().getName() == "CLK" and is_scan_flop(it.getInst())]
    root, gates = clock_root(sinks[0])
    engines = {engine_of(it.getInst().getName()) for it in sinks}
    leaf_info[net.getName()] = (root, tuple(gates), engines)

touched_nets = set()
new_insts = []
new_names = set()
removed_insts = []
report = defaultdict(int)

# ----------------------------------------------------------------------------
# Removed cells
# ----------------------------------------------------------------------------

for name in patch["removed"]:
    inst = find_inst(name)
    if inst.getMaster().getName() == SCAN_FLOP or inst.getMaster().isBlock():
        raise PatchError(f"the patch removes register or macro {name}")
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and not net.isSpecial():
            touched_nets.add(net.getName())
        iterm.disconnect()
    removed_insts.append(inst.getName())
    odb.dbInst.destroy(inst)
    report["removed"] += 1


# ----------------------------------------------------------------------------
# Nets and cells of the patch
# ----------------------------------------------------------------------------

for name in patch["nets"]:
    if find_net(name) is not None:
        raise PatchError(f"new net {name} exists already")
    net = odb.dbNet.create(block, database_name(name))
    net.setSigType("SIGNAL")
    touched_nets.add(net.getName())

# pins to connect once the cells have a place: (iterm, ref)
pending = []
cells = {}


def create_cell(name, master_name):
    master = db.findMaster(master_name)
    if master is None:
        raise PatchError(f"no master {master_name}")
    inst = odb.dbInst.create(block, master, database_name(name))
    if inst is None:
        raise PatchError(f"cannot create {name}")
    new_insts.append(inst)
    new_names.add(inst.getName())
    cells[inst.getName()] = inst
    return inst


for cell in patch["added"]:
    inst = create_cell(cell["name"], cell["master"])
    for pin, ref in cell["pins"].items():
        iterm = inst.findITerm(pin)
        if iterm is None:
            raise PatchError(f"{cell['master']} has no pin {pin}")
        pending.append((iterm, ref))
    report["cells added"] += 1

registers = []
for register in patch["registers"]:
    if register["new"]:
        inst = create_cell(register["name"], SCAN_FLOP)
        report["registers added"] += 1
    else:
        inst = find_inst(register.get("instance", register["name"]))
    registers.append((inst, register))
    for pin in ("D", "RESET_B", "Q"):
        if pin in register:
            pending.append((inst.findITerm(pin), register[pin]))

for change in patch["reconnect"]:
    inst = find_inst(change["instance"])
    pending.append((inst.findITerm(change["pin"]), change["net"]))


def ref_nets(ref):
    if "new" in ref:
        return [find_net(ref["new"])]
    if "old" in ref:
        names = [ref["old"]] + [n for n in ref.get("equivalent", []) if n != ref["old"]]
        nets = [find_net(n) for n in names]
        if any(net is None for net in nets):
            raise PatchError(f"reused net missing from the database: {names}")
        return nets
    raise PatchError(f"unknown reference {ref}")


# ----------------------------------------------------------------------------
# Initial places
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of its anchored connections: the drivers
# of the reused nets it reads and the existing pins it drives. New cells
# that only meet other new cells take their neighbours' places, so a few
# passes settle the chains.
neighbours = defaultdict(list)
anchors = defaultdict(list)
by_net = defaultdict(list)
for iterm, ref in pending:
    inst = iterm.getInst()
    if "const" in ref:
        continue
    if "new" in ref:
        by_net[ref["new"]].append(inst)
    else:
        anchor = net_anchor(ref_nets(ref)[0])
        if anchor is not None and inst.getName() in new_names:
            anchors[inst.getName()].append(anchor)
for name, members in by_net.items():
    for inst in members:
        for other in members:
            if other is not inst:
                neighbours[inst.getName()].append(other)
    # existing loads of a new net anchor it too
    for inst in members:
        if inst.getName() not in new_names:
            for other in members:
                if other.getName() in new_names:
                    anchors[other.getName()].append(pin_xy(inst.getITerms()[0]))

core = block.getCoreArea()
place = {}
for inst in new_insts:
    points = anchors[inst.getName()]
    if points:
        place[inst.getName()] = (sum(p[0] for p in points) / len(points),
                                 sum(p[1] for p in points) / len(points))
for _ in range(20):
    for inst in new_insts:
        points = list(anchors[inst.getName()])
        points += [place[o.getName()] for o in neighbours[inst.getName()]
                   if o.getName() in place]
        if points:
            place[inst.getName()] = (sum(p[0] for p in points) / len(points),
                                     sum(p[1] for p in points) / len(points))
unplaced = [inst.getName() for inst in new_insts if inst.getName() not in place]
if unplaced:
    raise PatchError(f"{len(unplaced)} new cells have no anchored connection: {unplaced[:5]}")

# From the mean, each new cell then moves into the optimal region of its
# nets: on each axis, the median of the edges of each net's box without the
# cell. At the mean, the read-data gates of R17 gathered round the address
# decode that they all read, and the worst path ran from the engine's read
# latch to one of them 450 um away and back to its register beside the
# latch (runs/r18_eco_capacity.rst). In the optimal region a gate with two
# connections at hand and one far stays at hand, and the far net alone is
# long. The reused nets that a cell reads count at their driver, as above.
cell_nets = defaultdict(list)
for iterm, ref in pending:
    name = iterm.getInst().getName()
    if name in new_names and "const" not in ref and "new" not in ref:
        anchor = net_anchor(ref_nets(ref)[0])
        if anchor is not None:
            cell_nets[name].append(([anchor], []))
for members in by_net.values():
    fixed = [pin_xy(m.getITerms()[0]) for m in members if m.getName() not in new_names]
    moving = [m.getName() for m in members if m.getName() in new_names]
    for name in set(moving):
        cell_nets[name].append((fixed, [o for o in moving if o != name]))


def median_step(current, edges):
    edges.sort()
    low, high = edges[(len(edges) - 1) // 2], edges[len(edges) // 2]
    return min(max(current, low), high)


def optimal_regions(names, passes):
    for _ in range(passes):
        for name in names:
            xs, ys = [], []
            for fixed, others in cell_nets[name]:
                points = list(fixed) + [place[o] for o in others if o in place]
                if points:
                    xs += [min(p[0] for p in points), max(p[0] for p in points)]
                    ys += [min(p[1] for p in points), max(p[1] for p in points)]
            if xs:
                place[name] = (median_step(place[name][0], xs), median_step(place[name][1], ys))


optimal_regions([inst.getName() for inst in new_insts], MEDIAN_PASSES)


# Each new cell goes to the nearest bin of BIN_UM whose cell area stays under
# BIN_TARGET with it. Packed at their connections' mean, the patch's gates
# filled bins to 94% beside the engine registers, and the incremental global
# route of that placement did not converge; a target of 0.70 left 1,610
# overflows and 0.55 left 353 (runs R16b and R16c).
bin_size = int(BIN_UM * dbu)
bin_area = bin_size * bin_size
occupancy = defaultdict(float)


def occupy(box, weight=1.0):
    for bx in range(box[0] // bin_size, (box[2] - 1) // bin_size + 1):
        for by in range(box[1] // bin_size, (box[3] - 1) // bin_size + 1):
            x0 = max(box[0], bx * bin_size)
            x1 = min(box[2], (bx + 1) * bin_size)
            y0 = max(box[1], by * bin_size)
            y1 = min(box[3], (by + 1) * bin_size)
            if x1 > x0 and y1 > y0:
                occupancy[(bx, by)] += weight * (x1 - x0) * (y1 - y0)


halo = int(MACRO_HALO_UM * dbu)
for inst in block.getInsts():
    master = inst.getMaster()
    if inst.getName() in new_names or master.getName().startswith("sg13g2_fill"):
        continue
    box = inst.getBBox()
    if master.isBlock():
        occupy((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo), 4.0)
    else:
        occupy((box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def set_place(inst, xy, target=BIN_TARGET, rings=200):
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight()
    home = (int(xy[0]) // bin_size, int(xy[1]) // bin_size)
    chosen = None
    reachable = []
    for ring in range(0, rings + 1):
        ring_bins = [(home[0] + dx, home[1] + dy) for dx in range(-ring, ring + 1) for dy in range(-ring, ring + 1)
                     if max(abs(dx), abs(dy)) == ring]
        ring_bins = [b for b in ring_bins
                     if core.xMin() <= b[0] * bin_size and (b[0] + 1) * bin_size <= core.xMax()
                     and core.yMin() <= b[1] * bin_size and (b[1] + 1) * bin_size <= core.yMax()]
        reachable += ring_bins
        roomy = [b for b in ring_bins if occupancy[b] + area <= target * bin_area]
        if roomy:
            chosen = min(roomy, key=lambda b: distance(((b[0] + 0.5) * bin_size, (b[1] + 0.5) * bin_size), xy))
            break
    # within a bounded reach, the emptiest bin when none is under the target
    if chosen is None and rings < 200 and reachable:
        chosen = min(reachable, key=lambda b: occupancy[b])
    if chosen is None:
        raise PatchError(f"no bin with room for {inst.getName()}")
    x = min(max(int(xy[0]), chosen[0] * bin_size), (chosen[0] + 1) * bin_size - master.getWidth())
    y = min(max(int(xy[1]), chosen[1] * bin_size), (chosen[1] + 1) * bin_size - master.getHeight())
    occupancy[chosen] += area
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    place[inst.getName()] = (x + master.getWidth() / 2, y + master.getHeight() / 2)
    report["cells placed away from their connections' mean"] += chosen != home


def matching_leaves(inst, clock):
    want_gate = None if clock.get("gate") is None else clock["gate"].replace("\\", "")
    want_engine = engine_of(inst.getName())
    found = []
    for net in leaves:
        root, gates, engines = leaf_info[net.getName()]
        gate_match = (not gates and want_gate is None) or \
                     (want_gate is not None and gates and gates[0].replace("\\", "") == want_gate)
        if root == clock["port"] and gate_match and (want_engine in engines or not want_engine):
            found.append(net)
    if not found:
        raise PatchError(f"no leaf of {clock} for {inst.getName()}")
    return found


# A new flop goes beside the sinks of the nearest leaf with room within
# LEAF_SEARCH_UM of its connections, so that no trunk gains a leaf: the
# branches that gained leaf buffers kept router violations against the
# supply straps and their neighbours once held fixed (run R16d,
# runs/r16_eco_trials.rst). Of those leaves it takes the nearest whose pins'
# box, with the flops that it has gained, stays within LEAF_BOX_UM (the
# released leaves' 99th percentile is 334 um), or else the one whose box
# grows least: in R17 three flops on one leaf drew 1,139 um of clock wire
# round the engine 0 history SRAM, and their clock pins broke the slew
# limit (runs/r18_eco_capacity.rst).
reserved = {}
taken = defaultdict(int)
leaf_flops = defaultdict(list)


def half_perimeter(points):
    return (max(p[0] for p in points) - min(p[0] for p in points)
            + max(p[1] for p in points) - min(p[1] for p in points))


# Free gaps in the rows of the released placement, for the new flops. A
# flop takes an exact place: one site clear of its neighbours on each side,
# and clear of the macros' halo and the placement blockages. In the placement
# trials of R18p the detailed placer moved engine 0's new flops 166 to 414 um
# from their bins, since no gap for a flop lay near them, and the leaves that
# had been chosen for the bins then spanned up to 607 um.
site_width = min(row.getSite().getWidth() for row in block.getRows())
row_height = min(row.getSite().getHeight() for row in block.getRows())
gaps = defaultdict(list)
blocked = defaultdict(list)
for row in block.getRows():
    x0, y0 = row.getOrigin()
    gaps[y0].append([x0, x0 + row.getSiteCount() * site_width, x0, row.getOrient()])
for inst in block.getInsts():
    master = inst.getMaster()
    if inst.getName() in new_names or master.getName().startswith("sg13g2_fill") or not inst.isPlaced():
        continue
    box = inst.getBBox()
    grow = halo if master.isBlock() else 0
    blocked_box = (box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow)
    for y in gaps:
        if blocked_box[1] < y + row_height and blocked_box[3] > y:
            blocked[y].append(blocked_box[0::2])
for blockage in block.getBlockages():
    box = blockage.getBBox()
    for y in gaps:
        if box.yMin() < y + row_height and box.yMax() > y:
            blocked[y].append((box.xMin(), box.xMax()))
free = defaultdict(list)
for y, spans in gaps.items():
    for x_lo, x_hi, origin, orient in spans:
        cursor = x_lo
        for b_lo, b_hi in sorted(blocked[y]) + [(x_hi, x_hi)]:
            if b_hi <= cursor:
                continue
            if min(b_lo, x_hi) > cursor:
                free[y].append([cursor, min(b_lo, x_hi), origin, orient])
            cursor = max(cursor, b_hi)
            if cursor >= x_hi:
                break
free_rows = sorted(free)


def nearest_gaps(xy, width, count):
    """The COUNT nearest places for a cell of WIDTH, as (cost, x, y, row, gap)."""
    found = []
    for y in free_rows:
        dy = abs(y + row_height / 2 - xy[1])
        if len(found) >= count and dy > found[-1][0]:
            continue
        for gap in free[y]:
            lo, hi, origin = gap[0] + site_width, gap[1] - site_width - width, gap[2]
            if hi < lo:
                continue
            x = min(max(xy[0] - width / 2, lo), hi)
            x = origin + int(round((x - origin) / site_width)) * site_width
            if x < lo:
                x += site_width
            if x > hi:
                x -= site_width
            if x < lo:
                continue
            found.append((abs(x + width / 2 - xy[0]) + dy, x, y, gap))
        found.sort(key=lambda f: f[0])
        del found[count:]
    return found


def take_gap(inst, x, y, gap):
    width = inst.getMaster().getWidth()
    lo, hi, origin, orient = gap
    row = free[y]
    row.remove(gap)
    if x - lo > 0:
        row.append([lo, x, origin, orient])
    if hi - (x + width) > 0:
        row.append([x + width, hi, origin, orient])
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    place[inst.getName()] = (x + width / 2, y + row_height / 2)


# Each new flop then weighs the FLOP_GAPS free places nearest its logic with
# each leaf of its kind with room within LEAF_SEARCH_UM of the place: it
# takes the pair of least distance from its logic plus growth of the leaf's
# box, among those whose box stays within LEAF_BOX_UM, or else the pair
# whose box is least.
flop_width = db.findMaster(SCAN_FLOP).getWidth()
for inst, register in registers:
    if not register["new"]:
        continue
    xy = place[inst.getName()]
    leaves_of_kind = [net for net in matching_leaves(inst, register["clock"])
                      if len(loads(net)) + taken[net.getName()] < FANOUT_LIMIT]
    choices = []
    for cost, x, y, gap in nearest_gaps(xy, flop_width, FLOP_GAPS):
        spot = (x + flop_width / 2, y + row_height / 2)
        for net in leaves_of_kind:
            if distance(net_anchor(net), spot) > LEAF_SEARCH_UM * dbu:
                continue
            pins = [pin_xy(it) for it in net.getITerms() if not is_diode(it.getInst())] + leaf_flops[net.getName()]
            box = half_perimeter(pins + [spot])
            choices.append((cost + box - half_perimeter(pins), box, net, x, y, gap, spot))
    if not choices:
        continue
    fits = [c for c in choices if c[1] <= LEAF_BOX_UM * dbu]
    _, box, net, x, y, gap, spot = min(fits, key=lambda c: c[0]) if fits else min(choices, key=lambda c: c[1])
    report["flops on a leaf over its box limit"] += not fits
    taken[net.getName()] += 1
    reserved[inst.getName()] = net
    leaf_flops[net.getName()].append(spot)
    take_gap(inst, x, y, gap)
    report["flops in a free gap"] += 1

# The flops take their places first: from the leaf's sinks at most
# FLOP_LEAF_UM on the way to their logic, then in the nearest bin under
# FLOP_BIN_TARGET within FLOP_RINGS bins, or the emptiest of those. Spread
# with no bound, a new flop landed up to 770 um from the leaf that clocks it,
# and its clock pin broke the slew limit (run R16). Held on the sinks under a
# target of 85%, the flops went into the register rows, and the incremental
# global route there took 621 mm and detoured 244 nets by over 100 um (trial
# R17b, setup -22.6 ns); the placement trials of R17c chose this rule at 475
# mm and 148 such nets, under a target of 55%. Both trials ran with the
# released layer adjustments counted against the free tracks
# (eco_set_capacities in flow/eco_nets.tcl). With the free tracks as they
# are, the trials of R18p gave at 55%, 70% and 85% an incremental global
# route of 353, 338 and 342 mm, an estimated setup of -3.88, -2.40 and -2.01
# ns (total -21.2, -32.9 and -6.9 ns), and leaves of the new flops with pins'
# boxes up to 759, 819 and 607 um after legalization. The gates then take
# their optimal regions again with the flops in place: in the placement
# trials of R18p that took the estimated setup at the global route from -18.9
# to -6.3 ns (total -164 to -85 ns), against their optimal regions before the
# flops moved.
for inst, register in registers:
    if register["new"] and inst.getName() not in reserved:
        set_place(inst, place[inst.getName()], FLOP_BIN_TARGET, FLOP_RINGS)
    elif register["new"]:
        box = inst.getBBox()
        occupy((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
flops = {inst.getName() for inst, register in registers if register["new"]}
# the gates' optimal regions again, with the flops at their places
optimal_regions([inst.getName() for inst in new_insts if inst.getName() not in flops], MEDIAN_PASSES)
for inst in new_insts:
    if inst.getName() not in flops:
        set_place(inst, place[inst.getName()])

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# A reused net is taken where it is nearest among the nets that carry the
# same signal, and only where it has room under the fanout limit.
ties = {}


def tie_net(value, xy):
    master = "sg13g2_tiehi" if value else "sg13g2_tielo"
    name = f"eco_tie_{'hi' if value else 'lo'}_{len(ties)}"
    inst = create_cell(name, master)
    set_place(inst, xy)
    net = odb.dbNet.create(block, f"{name}_net")
    net.setSigType("SIGNAL")
    inst.findITerm("L_HI" if value else "L_LO").connect(net)
    touched_nets.add(net.getName())
    ties[name] = net
    report["tie cells added"] += 1
    return net


def nearest_net(candidates, xy):
    roomy = [n for n in candidates if len(loads(n)) < FANOUT_LIMIT] or candidates
    return min(roomy, key=lambda n: distance(net_anchor(n) or xy, xy))


for iterm, ref in pending:
    inst = iterm.getInst()
    xy = place.get(inst.getName()) or pin_xy(iterm)
    if "const" in ref:
        net = tie_net(ref["const"], xy)
    elif "new" in ref:
        net = find_net(ref["new"])
    else:
        candidates = ref_nets(ref)
        if iterm.isOutputSignal():
            net = candidates[0]
        else:
            net = nearest_net(candidates, xy)
    old = iterm.getNet()
    if old is not None:
        touched_nets.add(old.getName())
        iterm.disconnect()
    iterm.connect(net)
    touched_nets.add(net.getName())

# ----------------------------------------------------------------------------
# Scan enable and chains
# ----------------------------------------------------------------------------

# Each new flop takes the nearest scan-enable net with room, and is cut into
# the nearest link between two clk flops that is not inside a synchronizer:
# a link between pclk flops would need a lockup latch, and a link out of a
# synchronizer's first stage would break the crossing.
def is_first_stage(inst):
    return re.search(r"\.capture(\[\d+\])?\$", inst.getName().replace("\\", "")) is not None


scan_enable_nets = {}
for inst in block.getInsts():
    if is_scan_flop(inst) and inst.getName() not in new_names:
        net = inst.findITerm("SCE").getNet()
        if net is not None:
            scan_enable_nets[net.getName()] = net

links = []
for inst in block.getInsts():
    if not is_scan_flop(inst) or inst.getName() in new_names:
        continue
    scan_in = inst.findITerm("SCD").getNet()
    source = driver(scan_in) if scan_in is not None else None
    if source is None or not is_scan_flop(source.getInst()):
        continue
    previous = source.getInst()
    if previous.getName() in new_names or is_first_stage(previous):
        continue
    links.append((previous, inst))
clock_of = {}


def domain(inst):
    if inst.getName() not in clock_of:
        clock_of[inst.getName()] = clock_root(inst.findITerm("CLK"))[0]
    return clock_of[inst.getName()]


for inst, register in registers:
    if not register["new"]:
        continue
    xy = place[inst.getName()]
    roomy = [n for n in scan_enable_nets.values() if len(loads(n)) < FANOUT_LIMIT]
    if not roomy:
        raise PatchError("no scan-enable net with room")
    enable = min(roomy, key=lambda n: distance(net_anchor(n), xy))
    inst.findITerm("SCE").connect(enable)
    touched_nets.add(enable.getName())

    chosen = None
    for previous, following in sorted(links, key=lambda link: distance(pin_xy(link[1].findITerm("SCD")), xy)):
        if distance(pin_xy(following.findITerm("SCD")), xy) > SCAN_REACH_UM * dbu:
            break
        if domain(previous) == "clk" and domain(following) == "clk":
            chosen = (previous, following)
            break
    if chosen is None:
        raise PatchError(f"no clk scan link within {SCAN_REACH_UM} um of {inst.getName()}")
    links.remove(chosen)
    previous, following = chosen
    link_net = following.findITerm("SCD").getNet()
    following.findITerm("SCD").disconnect()
    inst.findITerm("SCD").connect(link_net)
    out = inst.findITerm("Q").getNet()
    if out is None:
        out = odb.dbNet.create(block, f"eco_scan_{inst.getId()}")
        out.setSigType("SIGNAL")
        inst.findITerm("Q").connect(out)
    following.findITerm("SCD").connect(out)
    touched_nets.update({link_net.getName(), out.getName()})
    links.append((previous, inst))
    links.append((inst, following))
    report["scan links cut"] += 1

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# A new flop joins the leaf reserved for it at placement: a leaf of its
# engine below the same clock gate as in the resynthesized netlist, or an
# ungated leaf where synthesis left it ungated. A flop with no such leaf
# within LEAF_SEARCH_UM takes the nearest one with room within LEAF_REACH_UM,
# or else a copy of the nearest leaf buffer whose branch net has room,
# placed beside the flop on that branch, at the level of its siblings.
for inst, register in registers:
    if not register["new"]:
        continue
    xy = place[inst.getName()]
    if inst.getName() in reserved:
        chosen = reserved[inst.getName()]
        inst.findITerm("CLK").connect(chosen)
        touched_nets.add(chosen.getName())
        report["flops clocked"] += 1
        continue
    matching = matching_leaves(inst, register["clock"])
    matching.sort(key=lambda n: distance(net_anchor(n), xy))
    chosen = None
    for net in matching:
        if distance(net_anchor(net), xy) > LEAF_REACH_UM * dbu:
            break
        if len(loads(net)) < FANOUT_LIMIT:
            chosen = net
            break
    if chosen is None:
        nearest = None
        for net in matching:
            candidate = driver(net).getInst()
            if len(loads(candidate.findITerm("A").getNet())) < FANOUT_LIMIT:
                nearest = net
                break
        if nearest is None:
            raise PatchError(f"no branch with room for a new leaf of {inst.getName()}")
        buffer = driver(nearest).getInst()
        branch = buffer.findITerm("A").getNet()
        copy = create_cell(f"eco_clkbuf_leaf_{len(leaves)}", buffer.getMaster().getName())
        set_place(copy, xy)
        copy.findITerm("A").connect(branch)
        chosen = odb.dbNet.create(block, f"eco_clknet_leaf_{len(leaves)}")
        chosen.setSigType("CLOCK")
        copy.findITerm("X").connect(chosen)
        touched_nets.update({branch.getName(), chosen.getName()})
        leaves.append(chosen)
        leaf_info[chosen.getName()] = leaf_info[nearest.getName()]
        report["leaf buffers added"] += 1
    inst.findITerm("CLK").connect(chosen)
    touched_nets.add(chosen.getName())
    report["flops clocked"] += 1

# ----------------------------------------------------------------------------
# Fanout
# ----------------------------------------------------------------------------

# A net over the fanout limit hands groups of its loads to buffers beside
# them, the patch's own loads first, so that a released path gains a stage
# only where the patch alone cannot make room.
def limit_fanout(net):
    added = 0
    while len(loads(net)) > FANOUT_LIMIT:
        pins = loads(net)
        excess = len(pins) - FANOUT_LIMIT + 1
        ours = [it for it in pins if it.getInst().getName() in new_names]
        theirs = [it for it in pins if it.getInst().getName() not in new_names and it.getMTerm().getSigType() != "CLOCK"]
        pool = ours if len(ours) >= 2 else ours + theirs
        seed = max(pool, key=lambda it: distance(pin_xy(it), net_anchor(net) or pin_xy(it)))
        group = sorted(pool, key=lambda it: distance(pin_xy(it), pin_xy(seed)))[:min(FANOUT_LIMIT, max(excess, 2))]
        xy = (sum(pin_xy(it)[0] for it in group) / len(group), sum(pin_xy(it)[1] for it in group) / len(group))
        index = report["fanout buffers added"]
        buffer = create_cell(f"eco_fanout_{index}", "sg13g2_buf_2")
        set_place(buffer, xy)
        branch = odb.dbNet.create(block, f"eco_fanout_net_{index}")
        branch.setSigType("SIGNAL")
        for it in group:
            it.disconnect()
            it.connect(branch)
        buffer.findITerm("A").connect(net)
        buffer.findITerm("X").connect(branch)
        touched_nets.add(branch.getName())
        report["fanout buffers added"] += 1
        added += 1
    return added


for name in sorted(touched_nets):
    net = block.findNet(name)
    if net is not None and net.getSigType() != "CLOCK":
        limit_fanout(net)

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------

# A net left without a driver keeps only diodes, which go with it, once
# every pin of the patch is connected
for name in sorted(touched_nets):
    net = block.findNet(name)
    if net is None or driver(net) is not None or net.getBTerms():
        continue
    for iterm in list(net.getITerms()):
        inst = iterm.getInst()
        if not is_diode(inst):
            raise PatchError(f"net {name} loses its driver but still feeds {inst.getName()}")
        removed_insts.append(inst.getName())
        odb.dbInst.destroy(inst)
        report["diodes removed"] += 1
for name in sorted(touched_nets):
    net = block.findNet(name)
    if net is not None and not net.getITerms() and not net.getBTerms():
        odb.dbNet.destroy(net)
        report["nets removed"] += 1
touched_nets = {name for name in touched_nets if block.findNet(name) is not None}

for inst in new_insts:
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        if iterm.getNet() is None:
            raise PatchError(f"pin {inst.getName()}/{iterm.getMTerm().getName()} left unconnected")
for name in sorted(touched_nets):
    net = block.findNet(name)
    if net is not None and len(loads(net)) > FANOUT_LIMIT:
        raise PatchError(f"net {name} now has {len(loads(net))} loads")

# A net named like an instance stops Verilator, which the gate simulations use
clashes = [inst.getName() for inst in new_insts if block.findNet(inst.getName()) is not None]
if clashes:
    raise PatchError(f"{len(clashes)} new cells share a name with a net, first {clashes[0]}")

odb.write_db(db, target_odb)
with open(f"{lists_dir}/eco_cells.txt", "w") as handle:
    handle.write("\n".join(inst.getName() for inst in new_insts) + "\n")
with open(f"{lists_dir}/eco_removed.txt", "w") as handle:
    handle.write("\n".join(removed_insts) + "\n")
with open(f"{lists_dir}/eco_nets.txt", "w") as handle:
    handle.write("\n".join(sorted(n for n in touched_nets if block.findNet(n) is not None)) + "\n")
for key in sorted(report):
    print(f"eco_apply: {key} {report[key]}")
print(f"eco_apply: {len(touched_nets)} nets touched, written to {target_odb}")
