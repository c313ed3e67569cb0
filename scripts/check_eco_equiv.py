#!/usr/bin/env python3
# Equivalence of the customer's revision as laid out with its resynthesized RTL, endpoint by endpoint.
# Sign-off's equivalence leaves the hash unit's CRC registers undecided here, because the two
# syntheses built their XOR trees differently; this check proves each endpoint with the ECO
# comparison's prover (SAT, then BDDs, then iterated rewriting), in functional mode (scan_en = 0).
# Every register, clock gate and output of the revision must have its twin in the final netlist,
# and every pair must be proved: a failed or undecided pair, or a missing one, fails the check.
#
# usage: check_eco_equiv.py FINAL.v REVISED.v WORK THREADS LIBERTY...

import os
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "lib"))
from func_eco_netlist import Circuit, Netlist, Prover, endpoint_pairs, read_liberty  # noqa: E402


def main():
    if len(sys.argv) < 6:
        raise SystemExit("usage: check_eco_equiv.py FINAL.v REVISED.v WORK THREADS LIBERTY...")
    final_path, revised_path, work, threads = sys.argv[1:5]
    start = time.time()
    liberty = read_liberty(sys.argv[5:])
    final = Circuit(Netlist(final_path, liberty), liberty)
    revised = Circuit(Netlist(revised_path, liberty), liberty)
    for circuit in (final, revised):
        circuit.order_gates()
        circuit.gate_of = {gate[0]: gate for gate in circuit.gates}
    pairs = endpoint_pairs(final, revised)
    paired = {pair[0][0] for pair in pairs}
    missing = sorted(key for key in revised.endpoints if key not in paired)
    os.makedirs(work, exist_ok=True)
    prover = Prover(work, {"scan_en": 0}, int(threads))
    results, _ = prover.check(final, revised, pairs, "endpoints")
    failed = sorted(label for label, *_ in pairs if results[label] == "failed")
    undecided = sorted(label for label, *_ in pairs if results[label] == "undecided")
    proved = len(pairs) - len(failed) - len(undecided)
    for label in failed[:20]:
        print("  failed %s" % label[0])
    for label in undecided[:20]:
        print("  undecided %s" % label[0])
    for key in missing[:20]:
        print("  missing %s" % key)
    verdict = "PASS" if not failed and not undecided and not missing and pairs else "FAIL"
    print("check_eco_equiv %s: %d of %d endpoint pairs proved (%d endpoints of the revision, a cloned clock gate "
          "pairing with each copy), %d failed, %d undecided, %d endpoints missing in %s, %.0f s" % (
              verdict, proved, len(pairs), len(revised.endpoints), len(failed), len(undecided), len(missing),
              final_path, time.time() - start))
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
