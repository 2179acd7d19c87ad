| date | run | level | stage | WNS (ps) | TNS (ps) | hold WNS (ps) | overflow | DRC | cells | area (um2) |
|---|---|---|---|---|---|---|---|---|---|---|
| 2026-12-25 | first_synthesis | rrd_redirector | synthesis (depth 32) | | | | | | 11,638 | |
| 2026-12-25 | first_synthesis | rrd_redirector | synthesis (depth 48) | | | | | | 15,925 | |
