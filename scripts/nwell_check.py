# NWell rules on the real layout
#
# Sign-off's DRC replaces each kit SRAM by a black box that keeps its NWell
# but drops the n-taps, contacts and lower metal that tie it, so every NWell
# strip of the bit-cell array counts as a net of its own and NW.b1 (1.8 um
# between NWells of different nets) marks the 1.66 um gaps between them. This
# runs the kit's deck, table nwell only, on the layout with the SRAMs as
# drawn, and fails on any marker. --self-test runs it on the kit's 1P SRAM
# with its contacts removed, which must fail.
#
# Usage: $PYTHON_EXE scripts/nwell_check.py GDS TOPCELL [--out DIR] [--threads N]
#        $PYTHON_EXE scripts/nwell_check.py --self-test

import argparse
import os
import subprocess
import sys
import time

import klayout.db as kdb
import klayout.rdb as rdb

KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2")
DECK = os.path.join(KIT, "libs.tech/klayout/tech/drc")
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"


def fail(message):
    print(f"nwell_check: FAIL, {message}", flush=True)
    sys.exit(1)


def run_deck(gds, topcell, out, threads):
    # The deck takes its report path as seen from the layout's folder
    out = os.path.abspath(out)
    os.makedirs(out, exist_ok=True)
    report = os.path.join(out, "nwell.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    command = [
        "klayout", "-b", "-r", os.path.join(DECK, "ihp-sg13g2.drc"),
        "-rd", f"input={os.path.abspath(gds)}", "-rd", f"topcell={topcell}",
        "-rd", "run_mode=deep", "-rd", f"threads={threads}", "-rd", "tables=nwell",
        "-rd", "no_feol=true", "-rd", "no_beol=true", "-rd", "no_offgrid=true",
        "-rd", "no_angle=true", "-rd", "no_forbidden=true", "-rd", "no_pin=true",
        "-rd", f"drc_json_default={os.path.join(DECK, 'rule_decks/sg13g2_tech_default.json')}",
        "-rd", f"drc_json={os.path.join(KIT, 'libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json')}",
        "-rd", f"report={report}", "-rd", f"log={os.path.join(out, 'nwell.log')}",
    ]
    print(f"nwell_check: table nwell on {gds} ({topcell}), {threads} threads", flush=True)
    start = time.time()
    with open(os.path.join(out, "klayout.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    print(f"nwell_check: deck ended with status {result.returncode} after {time.time() - start:.0f} s", flush=True)
    if result.returncode != 0:
        fail(f"the deck stopped with status {result.returncode}, see {out}/klayout.log")
    if not os.path.exists(report):
        fail(f"the deck wrote no report {report}")

    # Check that the rules ran
    with open(os.path.join(out, "nwell.log")) as log:
        text = log.read()
    for rule in ("NW.b1", "NW.b", "NW.f1"):
        if f"Executing rule {rule}" not in text:
            fail(f"rule {rule} did not run, see {out}/nwell.log")

    database = rdb.ReportDatabase("")
    database.load(report)
    counts = {}
    for item in database.each_item():
        name = database.category_by_id(item.category_id()).name()
        counts[name] = counts.get(name, 0) + 1
    return counts


def check(gds, topcell, out, threads):
    counts = run_deck(gds, topcell, out, threads)
    for name in sorted(counts):
        print(f"nwell_check: {name} {counts[name]} items", flush=True)
    if counts:
        fail(f"{sum(counts.values())} marker items in {topcell}")
    print(f"nwell_check: pass, no marker in {topcell}", flush=True)


def self_test(out, threads):
    # Remove the SRAM's contacts, which untie its NWell strips
    layout = kdb.Layout()
    layout.read(os.path.join(KIT, "libs.ref/sg13g2_sram/gds", SRAM + ".gds"))
    contact = layout.find_layer(6, 0)
    if contact is None:
        fail("the kit's SRAM has no Cont layer (6/0)")
    layout.clear_layer(contact)
    os.makedirs(out, exist_ok=True)
    bad = os.path.join(out, "sram_without_contacts.gds")
    layout.write(bad)
    counts = run_deck(bad, SRAM, os.path.join(out, "bad"), threads)
    print(f"nwell_check: self-test, {SRAM} without contacts: {counts}", flush=True)
    if counts.get("NW.b1", 0) == 0:
        fail("the self-test's bad input passed")
    print("nwell_check: self-test pass, the bad input fails NW.b1", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="?")
    parser.add_argument("topcell", nargs="?")
    parser.add_argument("--out", default="build/nwell_check")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if not os.path.isdir(DECK):
        fail(f"no DRC deck in {DECK}")
    if args.self_test:
        self_test(os.path.join(args.out, "self_test"), args.threads)
        return
    if not args.gds or not args.topcell:
        parser.error("give GDS and TOPCELL, or --self-test")
    if not os.path.exists(args.gds):
        fail(f"no layout {args.gds}")
    check(args.gds, args.topcell, args.out, args.threads)


if __name__ == "__main__":
    main()
