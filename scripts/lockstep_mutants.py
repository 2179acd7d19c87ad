#!/usr/bin/env python3
"""Writes copies of the ordering partition's RTL with one mutant each, for the lockstep bench.

The mutants are the survivors of sign-off's mutant draws: those of the release 1.1 record
run (commit 3c67ee9) on the product's RTL, and those of the 1 GHz grade's ordering level
(names ordering-g1000-N) on the grade's RTL. Each is written as sign-off described it: one
bit of one operator, condition, constant or register, in one instance of the head module
or its picker and at one index of its unrolled loop where sign-off's mutated netlist put
it. The copies leave out the partition's assertions, as sign-off's mutants do, so a mutant
counts as caught only when the bench itself fails: a port compare against release 1.0, or
one of its release checks.

Usage: lockstep_mutants.py OUT MUTANT... -- FILE...
FILE... is the lockstep bench's file list with the reworked partition's own files and the
grade package that the mutant was drawn with; each mutant gets OUT/MUTANT/files.f with its
copies in their place. The mutant 'none' changes nothing and is the failing case: the bench
passes on it, so it survives.
"""

import os
import sys

ORDERING = "rtl/rrd_ordering.sv"
HEAD = "rtl/rrd_ordering_head.sv"
PICK = "rtl/rrd_lsb_pick.sv"
PREFIX = "rtl/rrd_lsb_pick_prefix.sv"
PRODUCT = "rtl/rrd_grade_pkg.sv"
G1000 = "rtl/g1000/rrd_grade_pkg.sv"

# Each mutant: the grade package it was drawn with (None for any), the head instance it sits
# in (or None) and its edits, (file, old, new), each old text found exactly once. A mutant in
# the prefix picker takes MUTANT through the head's and the wrapper's copies, so the offers'
# pickers keep the parameter's default.
MUTANTS = {
    # Ordering level, survivor 19: '!head_valid' stuck at 1 in g_head[0]'s window, at
    # index 107 (the compare with 7'h6b in the mutated netlist).
    "ordering-19": (PRODUCT, 0, [
        (HEAD, "window[i] = !head_valid || 7'(i) > head_index;",
         "window[i] = (MUTANT && i == 107 ? 1'b1 : !head_valid) || 7'(i) > head_index;"),
    ]),
    # Ordering level, survivor 93: rotate[0] stuck at 1 at the register's output, so at
    # every reader.
    "ordering-93": (PRODUCT, None, [
        (ORDERING, "reload_pick = first_from(head_valid, rotate);",
         "reload_pick = first_from(head_valid, {rotate[1], 1'b1});"),
        (ORDERING, "chain_a[8:7]), rotate);", "chain_a[8:7]), {rotate[1], 1'b1});"),
        (ORDERING, "rotate <= rotate + 2'd1;", "rotate <= {rotate[1], 1'b1} + 2'd1;"),
    ]),
    # Ordering level, survivor 94: the value after tag 364's 'if (b_select[t])' inverted where
    # tag 365's 'c_valid | link_valid[t]' reads it.
    "ordering-94": (PRODUCT, None, [
        (ORDERING, "c_valid = c_valid | link_valid[t];",
         "c_valid = (t == 365 ? ~c_valid : c_valid) | link_valid[t];"),
    ]),
    # Top level, survivor 3: 'grant_link_valid | link_valid[i]' stuck at 1 in g_head[2], at
    # index 73.
    "top-3": (PRODUCT, 2, [
        (HEAD, "grant_link_valid = grant_link_valid | link_valid[i];",
         "grant_link_valid = MUTANT && i == 73 ? 1'b1 : grant_link_valid | link_valid[i];"),
    ]),
    # Top level, survivor 29: bit 3 of the constant 60 inverted in g_head[0]'s window
    # compare '7'(i) > head_index'.
    "top-29": (PRODUCT, 0, [
        (HEAD, "window[i] = !head_valid || 7'(i) > head_index;",
         "window[i] = !head_valid || 7'(MUTANT && i == 60 ? 52 : i) > head_index;"),
    ]),
    # Grade ordering level, survivor 7: 'chain_b_decoded[2][t/64] & chain_b_decoded[1][(t/8)%8]'
    # stuck at 0 at tag 287 (bits 4 and 3, ANDed with bit 7 of chain_b_decoded[0] in the
    # mutated netlist), so b_select[287] is 0 at every reader.
    "ordering-g1000-7": (G1000, None, [
        (ORDERING, "b_select[t] = chain_b_decoded[2][t/64] & chain_b_decoded[1][(t/8)%8] & chain_b_decoded[0][t%8];",
         "b_select[t] = (t == 287 ? 1'b0 : chain_b_decoded[2][t/64] & chain_b_decoded[1][(t/8)%8])"
         " & chain_b_decoded[0][t%8];"),
    ]),
    # Grade ordering level, survivor 93: the product's ordering-93 on the grade's RTL.
    "ordering-g1000-93": (G1000, None, [
        (ORDERING, "reload_pick = first_from(head_valid, rotate);",
         "reload_pick = first_from(head_valid, {rotate[1], 1'b1});"),
        (ORDERING, "chain_a[8:7]), rotate);", "chain_a[8:7]), {rotate[1], 1'b1});"),
        (ORDERING, "rotate <= rotate + 2'd1;", "rotate <= {rotate[1], 1'b1} + 2'd1;"),
    ]),
    # Grade ordering level, survivor 96: the product's ordering-94 on the grade's RTL, between
    # tags 364 and 365 of the c_valid chain.
    "ordering-g1000-96": (G1000, None, [
        (ORDERING, "c_valid = c_valid | link_valid[t];",
         "c_valid = (t == 365 ? ~c_valid : c_valid) | link_valid[t];"),
    ]),
    # Grade ordering level, survivor 102: span[2][99] (span[355] flat) stuck at 0 where the
    # join at level 2, index 100 of g_head[3]'s prefix picker reads it, so grant[101]
    # ignores requests 96 to 99.
    "ordering-g1000-102": (G1000, 3, [
        (PREFIX, "assign span[l+1][i] = span[l][i] | span[l][((i >> l) << l) - 1];",
         "assign span[l+1][i] = span[l][i] | (MUTANT && l == 2 && i == 100 ? 1'b0 : span[l][((i >> l) << l) - 1]);"),
    ]),
    "none": (None, None, []),
}


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        sys.exit(f"lockstep_mutants: '{old}' occurs {count} times in {where}, not once")
    return text.replace(old, new)


def strip_assertions(text, where):
    start = text.find("`ifndef SYNTHESIS")
    if start < 0 or text.count("`ifndef SYNTHESIS") != 1:
        sys.exit(f"lockstep_mutants: {where} has no single `ifndef SYNTHESIS block")
    end = text.find("`endif", start)
    if end < 0:
        sys.exit(f"lockstep_mutants: {where} has no `endif after `ifndef SYNTHESIS")
    return text[:start] + "// assertions left out for the mutant run\n" + text[end + len("`endif"):]


def main(argv):
    if "--" not in argv or argv.index("--") < 2:
        sys.exit(__doc__)
    split = argv.index("--")
    out, names, files = argv[0], argv[1:split], argv[split + 1:]
    for name in names:
        if name not in MUTANTS:
            sys.exit(f"lockstep_mutants: unknown mutant {name}")
        package, instance, edits = MUTANTS[name]
        edited = {path for path, _, _ in edits}
        sources = [ORDERING, HEAD] + ([PICK, PREFIX] if PREFIX in edited else [])
        for required in sources + ([package] if package else []):
            if required not in files:
                sys.exit(f"lockstep_mutants: {name} needs {required} in the file list")
        texts = {path: open(path).read() for path in sources}
        for path, old, new in edits:
            texts[path] = replace_once(texts[path], old, new, path)
        texts[ORDERING] = strip_assertions(texts[ORDERING], ORDERING)
        texts[HEAD] = replace_once(texts[HEAD], "module rrd_ordering_head (",
                                   "module rrd_ordering_head #(parameter bit MUTANT = 1'b0) (", HEAD)

        # Prefix picker mutants
        if PREFIX in edited:
            texts[HEAD] = replace_once(texts[HEAD], ".PREFIX(rrd_grade_pkg::PREFIX_PICK)) u_pick (",
                                       ".PREFIX(rrd_grade_pkg::PREFIX_PICK), .MUTANT(MUTANT)) u_pick (", HEAD)
            texts[PICK] = replace_once(texts[PICK], "  parameter bit PREFIX = 1'b0",
                                       "  parameter bit MUTANT = 1'b0,\n  parameter bit PREFIX = 1'b0", PICK)
            texts[PICK] = replace_once(texts[PICK], "rrd_lsb_pick_prefix #(.WIDTH(WIDTH)) u_pick (",
                                       "rrd_lsb_pick_prefix #(.WIDTH(WIDTH), .MUTANT(MUTANT)) u_pick (", PICK)
            texts[PREFIX] = replace_once(texts[PREFIX], "  parameter int WIDTH = 16\n",
                                         "  parameter int WIDTH = 16,\n  parameter bit MUTANT = 1'b0\n", PREFIX)
        if instance is not None:
            texts[ORDERING] = replace_once(texts[ORDERING], "rrd_ordering_head u_head (",
                                           f"rrd_ordering_head #(.MUTANT(k == {instance})) u_head (",
                                           ORDERING)
        folder = os.path.join(out, name)
        os.makedirs(folder, exist_ok=True)
        copies = {}
        for path, text in texts.items():
            copies[path] = os.path.join(folder, os.path.basename(path))
            with open(copies[path], "w") as handle:
                handle.write(text)
        with open(os.path.join(folder, "files.f"), "w") as handle:
            for path in files:
                handle.write(copies.get(path, path) + "\n")
        print(f"lockstep_mutants: {name}: {len(edits)} edits, head instance "
              f"{'none' if instance is None else instance}")


if __name__ == "__main__":
    main(sys.argv[1:])
