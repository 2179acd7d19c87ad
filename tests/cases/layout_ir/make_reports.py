#!/usr/bin/env python3
# Writes the sign-off reports in this folder, whose IR drops the budget check must fail.

import json
import os

HERE = os.path.dirname(os.path.abspath(__file__))
SUPPLY_MV = 700


def report(name, drops):
    checks = {"lock": {"status": "pass", "seconds": 0.0, "items": [], "figures": {}, "notes": []}}
    if drops:
        items = [{"name": f"drop/{net}", "status": "pass",
                  "text": f"{pct:.5g} % (at most 5), {pct / 100 * SUPPLY_MV:.3g} mV at {instance} ({x:g}, {y:g})"}
                 for net, (pct, instance, x, y) in drops.items()]
        checks["ir"] = {"status": "pass", "seconds": 1.0, "items": items, "figures": {}, "notes": []}
    return {"version": "1.6d", "name": name, "top": name, "verdict": "PARTIAL", "release": False,
            "not_run": [] if drops else ["ir"], "figures": {}, "checks": checks, "inputs": {},
            "written_by": "make_reports.py in this folder"}


# The redirector's VDD drop and the top's add up to 3.13%, over the 3% of the rail. VSS stays
# within budget, and the last report has no IR section.
cases = {
    "queich_rrd.json": report("queich_rrd", {"VDD": (2.41, "u_front/req_word_reg_3", 233.5, 150.2),
                                             "VSS": (2.05, "u_front/req_word_reg_3", 233.5, 150.2)}),
    "rrd_redirector.json": report("rrd_redirector", {"VDD": (0.72, "u_queue/head_reg_4", 60.1, 30.4),
                                                     "VSS": (0.41, "u_queue/head_reg_4", 60.1, 30.4)}),
    "rrd_ordering.json": report("rrd_ordering", {"VDD": (0.38, "u_table/link_reg_12", 90.3, 45.0),
                                                 "VSS": (0.33, "u_table/link_reg_12", 90.3, 45.0)}),
    "rrd_ordering_no_ir.json": report("rrd_ordering", {}),
}
for path, data in cases.items():
    with open(os.path.join(HERE, path), "w") as handle:
        json.dump(data, handle, indent=1)
        handle.write("\n")
