extraction: the flow's timing against the sign-off's
=====================================================

Until release 1.0 the flow extracted the routed layout with the layout
tool's own extractor, and without the cut layers' resistance, which the
technology LEF does not give. That SPEF fed the skew check, the Liberty
views, the SPEF of the views and the ECO's repair. The sign-off extracts
afresh with OpenRCX and takes the vias' resistance from the kit's layer RC
file. Even with the vias' resistance set, the layout tool's extractor read
the release 1.0 frozen layout differently from OpenRCX (kit trial, one
session per mode and corner, slacks in ps):

.. list-table::
   :header-rows: 1

   * - func mode
     - setup, layout tool's extractor
     - setup, OpenRCX
     - hold, layout tool's extractor
     - hold, OpenRCX
   * - SS
     - +34.2
     - +40.0
     - +38.1
     - +26.0
   * - TT
     - +145.7
     - +148.0
     - +25.2
     - +13.8
   * - FF
     - +201.6
     - +204.0
     - +13.1
     - +5.9

The layout tool's extraction read hold 7 to 12 ps better than sign-off
does, and the skew of one layout was quoted as 33.3 ps (the skew check on
that SPEF), 35.3 ps (sign-off) and 35.4 ps (OpenRCX in our own session).

Fix
---

make now extracts every routed layout with OpenRCX and the vias'
resistance, as the sign-off does (build/dcu/final.spef, and for the ECO
build/eco/before.spef and build/eco/final.spef with the updated rules), and
times each mode and corner in a session of its own (build/dcu/timing). The
skew check, the views and the ECO read that extraction. ``make agreement``
sets the flow's worst setup and hold beside the sign-off's, mode by mode and
corner by corner, and fails on a gap over 2 ps.

Results
-------

``make agreement`` after the recorded sign-offs of the release layouts
(signoff-4-record and signoff-eco-2-record; the release runs gave the same
figures). Slacks in ps; the sign-off's setup and hold are the worse of the
register and port items::

    final-4 (frozen)
    mode   corner setup flow  sign-off  hold flow  sign-off largest gap
    func   SS         +51.67    +51.69     +31.78    +31.94        0.16
    func   TT        +165.28   +166.03     +17.64    +18.38        0.75
    func   FF        +217.58   +217.85      +7.44     +7.65        0.27
    shift  SS        +502.03   +502.07     +31.78    +31.94        0.16
    shift  TT        +584.80   +584.79     +17.64    +18.38        0.74
    shift  FF        +629.82   +629.83      +7.44     +7.65        0.21
    AGREEMENT PASS: largest gap 0.75 ps, limit 2.0 ps

    eco-2 (updated rules)
    mode   corner setup flow  sign-off  hold flow  sign-off largest gap
    func   SS         +42.86    +48.30     +34.84    +35.09        5.44
    func   TT        +163.80   +161.94     +21.29    +19.43        1.86
    func   FF        +203.29   +203.25      +9.00     +8.64        0.36
    shift  SS        +497.84   +497.88     +34.84    +35.09        0.25
    shift  TT        +582.14   +582.13     +21.29    +19.43        1.86
    shift  FF        +628.21   +628.22      +9.00     +8.64        0.36
    AGREEMENT FAIL: the flow and the sign-off differ by 5.44 ps, more than 2.0 ps

The two extractions are the same: the flow's SPEF and the sign-off's equal
each other below the header, for both layouts. The frozen layout agrees
within 0.75 ps at every mode and corner. The ECO layout misses the 2 ps
bound at func SS, where the flow's worst endpoint is a memory address pin
(g_lane[2] bank 2, addr_in[6], +42.86 ps) that the sign-off gives +54.73 ps,
while the sign-off's worst is lane arithmetic at +48.30 ps. Endpoint by endpoint (func
mode, the endpoints that both list, from the release runs' timing), the
flow's setup slack at SS is never more than 0.2 ps above the sign-off's and
up to 12 ps below it, on memory pins and registers alike, with a mean gap
of 0.2 ps. Its hold slack is at most 2.1 ps above the sign-off's (TT; 1.1 ps
at FF) and up to 29 ps below it. The flow is therefore the more pessimistic
timer on single endpoints, and the worst slacks happened to agree for the
frozen layout. We did not find the cause: the SPEF, the constraints and
the libraries are the same files, and the memories have typical views
only. The miss stands in signoff/pending. For the ECO, which decides by the
flow's timing, a hold endpoint could be read at most about 1 ps better than
sign-off reads it at FF. At release 1.1 the nearest hold endpoint is +8.6
ps in sign-off and +9.0 ps in the flow, against the 6 ps margin.

Skew and insertion delay
------------------------

Skew is the spread of clock arrival over every clk_core register clock pin
(17,678) and memory clock pin (56), the worse of the late and the early
arrivals, from the flow's extraction (``make check-skew``). Insertion delay
is the late arrival from the clk_core pin, with the 5% derate. The port
budgets count from the mean arrival, midway between early and late.

.. list-table::
   :header-rows: 1

   * - figure, clk_core
     - layout
     - SS
     - TT
     - FF
   * - skew
     - final-4 (frozen)
     - 32.5 ps
     - 22.5 ps
     - 21.8 ps
   * - skew
     - eco-2 (updated rules)
     - 35.4 ps
     - 24.6 ps
     - 22.3 ps
   * - insertion, late
     - final-4
     - 405.5 to 437.6 ps
     - 302.8 to 325.3 ps
     - 243.7 to 265.5 ps
   * - insertion, late
     - eco-2
     - 416.2 to 451.1 ps
     - 310.7 to 335.3 ps
     - 249.9 to 272.2 ps
   * - mean arrival (port reference)
     - final-4
     - 385.3 ps
     - 290.2 ps
     - 236.5 ps
   * - mean arrival (port reference)
     - eco-2
     - 395.3 ps
     - 297.5 ps
     - 242.3 ps

The sign-off's clock latency figure is the mean arrival at SS, which the
port budgets count from: 385.34 ps for final-4 and 395.27 ps for eco-2,
against 385.31 and 395.27 ps here. Its skew figure, over the registers
alone, is 32.1 and 34.8 ps. Release 1.0's 396 ps was the same figure for
its ECO layout.

What was not checked: the kit has one set of extraction rules, so each
corner uses the same parasitics, and no crosstalk is analysed.
