#!/usr/bin/env python3
# Stitched database copies with one fault each in the scan structure

import argparse
import fnmatch
import sys

import odb


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        raise RuntimeError(f"cannot read {path}")
    return database, database.getChip().getBlock()


# Cut chain 0 at the SI pin of its first scan flop on the way back from scan_out[0]
def cut_chain(block):
    net = block.findBTerm("scan_out[0]").getNet()
    while True:
        driver = next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            raise RuntimeError("scan_out[0] has no driver")
        if driver.getMaster().getName().startswith("SDFH"):
            driver.findITerm("SI").disconnect()
            return driver.getName()
        net = driver.findITerm("A").getNet()


# Take one clock gate's test enable off scan_en and tie it to its own enable net
def move_gate_enable(block):
    gate = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG"))
    enable = gate.findITerm("ENA").getNet()
    gate.findITerm("SE").disconnect()
    gate.findITerm("SE").connect(enable)
    return gate.getName()


# Move the data input of one flop outside the reset synchronizer onto its first stage's output
def tap_first_stage(block):
    first = next((inst for inst in block.getInsts() if fnmatch.fnmatchcase(inst.getName(), "*u_reset_sync*first_stage*")), None)
    if first is None:
        raise RuntimeError("the core reset synchronizer has no first stage")
    stage = next(iterm.getNet() for iterm in first.getITerms() if iterm.isOutputSignal())
    flop = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")
                and "reset_sync" not in inst.getName() and not inst.getName().endswith("ready$_SDFF_PP0_"))
    flop.findITerm("D").disconnect()
    flop.findITerm("D").connect(stage)
    return flop.getName()


def main():
    parser = argparse.ArgumentParser(description="Write scan fault copies of a stitched database")
    parser.add_argument("stitched")
    parser.add_argument("--out", required=True, help="folder for broken_chain.odb, gate_enable.odb and reset_tap.odb")
    arguments = parser.parse_args()

    for name, fault in (("broken_chain", cut_chain), ("gate_enable", move_gate_enable), ("reset_tap", tap_first_stage)):
        database, block = load(arguments.stitched)
        where = fault(block)
        path = f"{arguments.out}/{name}.odb"
        odb.write_db(database, path)
        print(f"break_scan_db: wrote {path} with a fault at {where}", flush=True)


try:
    main()
except Exception as error:
    print(f"break_scan_db: error: {error}", flush=True)
    sys.exit(1)
