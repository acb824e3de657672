# ============================================================================
# trunk_gate_stub.py
# Stand-in for the router's sessions in the trunk check test
# ============================================================================
# Run as: openroad -python -exit tests/trunk_gate_stub.py route|reopen|guard ...
#
# tests/trunk_gate.sh runs the flow's detailed route (flow/flow.mk,
# eco-route) on a clock-tree database whose trunks carry short Metal4
# stubs, with this script in place of flow/detail_route.tcl (ROUTE_RUN),
# of flow/trunk_reopen.tcl (REOPEN_RUN) and of flow/trunk_guard.py
# (TRUNK_GUARD); flow/trunk_spacing.py runs as it is. Each call is written
# to $STUB_CALLS as "MODE STEM".
#
#   route (ROUTE_MODE from the environment, as the flow passes it):
#     trunks        a trunk without a wire gets a Metal4 stub, or with
#                   STUB_STUBBORN=1 a Metal2 stub outside its cells
#     antenna       the first call draws the first trunk's wire again as a
#                   Metal2 stub outside its cells, as a session that routes
#                   a trunk on the other nets' layers would, and reports one
#                   violation; later calls report none
#     trunk_repair, route, finish
#                   leave the database as it is
#   reopen          writes an empty marker list: the router finds no marker
#   guard DATABASE GUARDS
#                   writes an empty blockage list

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import mfg_report  # noqa: E402
import trunk_spacing_negative as plants  # noqa: E402


def results(name):
    return os.path.join(os.environ["RESULTS_DIR"], name)


def stem_of(argv):
    for arg in argv:
        if arg.startswith("RUN_LOG_NAME_STEM="):
            return arg.split("=", 1)[1]
    raise RuntimeError("no RUN_LOG_NAME_STEM")


def log_call(mode, stem):
    with open(os.environ["STUB_CALLS"], "a") as handle:
        handle.write(f"{mode} {stem}\n")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db


def off_layer_stub(block, tech, shapes, net):
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    plants.plant_off_layer(block.getCoreArea(), tech.findLayer("Metal2"), shapes, net, False)


def route(argv):
    mode = os.environ["ROUTE_MODE"]
    out = os.environ["ROUTE_OUT"]
    stem = os.path.splitext(out)[0]
    log_call(mode, stem_of(argv))
    if mode == "trunks":
        db = load(results(os.environ["ROUTE_IN"]))
        block, tech = db.getChip().getBlock(), db.getTech()
        shapes = plants.existing_shapes(block)
        _, trunks = mfg_report.clock_trunks(block)
        metal4 = tech.findLayer("Metal4")
        for net in sorted(trunks, key=lambda n: n.getName()):
            if net.getWire() is not None:
                continue
            if os.environ.get("STUB_STUBBORN") == "1":
                off_layer_stub(block, tech, shapes, net)
                continue
            for x, y in plants.sites(block.getCoreArea(), 4800, 4000, 1000):
                if shapes.clear("Metal4", plants.span(x, y, x, y + 1000)):
                    plants.draw(net, metal4, x, y, x, y + 1000, shapes, False)
                    break
            else:
                raise RuntimeError("no room for a trunk stub")
        odb.write_db(db, results(out))
    elif mode == "antenna":
        counter = os.environ["STUB_CALLS"] + ".antenna"
        calls = int(open(counter).read()) + 1 if os.path.exists(counter) else 1
        with open(counter, "w") as handle:
            handle.write(str(calls))
        violations = 1 if calls == 1 else 0
        if calls == 1:
            db = load(results(out))
            block, tech = db.getChip().getBlock(), db.getTech()
            _, trunks = mfg_report.clock_trunks(block)
            victim = sorted(trunks, key=lambda n: n.getName())[0]
            off_layer_stub(block, tech, plants.existing_shapes(block), victim)
            odb.write_db(db, results(out))
            print(f"stub: trunk {victim.getName()} drawn on Metal2")
        with open(results(f"{stem}_antennas.txt"), "w") as handle:
            handle.write(f"{violations}\n")
        with open(results(f"{stem}_antenna_trunks.txt"), "w") as handle:
            handle.write("0\n")
    elif mode not in ("trunk_repair", "route", "finish"):
        raise RuntimeError(f"unknown ROUTE_MODE {mode}")


def main():
    if len(sys.argv) >= 2 and sys.argv[1] == "route":
        route(sys.argv[2:])
    elif len(sys.argv) >= 2 and sys.argv[1] == "reopen":
        stem = os.path.splitext(os.environ["ROUTE_OUT"])[0]
        log_call("reopen", stem_of(sys.argv[2:]))
        open(results(f"{stem}_trunk_markers.txt"), "w").close()
    elif len(sys.argv) == 4 and sys.argv[1] == "guard":
        log_call("guard", os.path.basename(sys.argv[3]))
        open(sys.argv[3], "w").close()
    else:
        print("usage: openroad -python -exit tests/trunk_gate_stub.py route|reopen ARGS | guard DATABASE GUARDS",
              file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
