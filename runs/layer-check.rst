Signal layers on the routed layout
==================================

Signals are routed on Metal1 to Metal5, and TopMetal1 and TopMetal2 carry
power only. The sign-off limits name no top signal layer, because the bond
pads of the signal pads are drawn in TopMetal2 and count as ports, so the
rule is held by the layer check (``flow/check_layers.py``, ``make
layer-check``). It reads the routed DEF (6_final.def) with the technology,
standard-cell, I/O, bond-pad and SRAM LEFs of the flow's ``check`` target.

Rules
-----

Every net in NETS is judged, and so is every net in SPECIALNETS whose USE
is not POWER or GROUND (the 64 pad nets are USE SIGNAL or CLOCK). Such a
net must have no wire, via or patch on any layer but Metal1 to Metal5 and
Via1 to Via4. A via is judged by every layer of its LEF or DEF definition,
so a TopVia1 via fails on TopVia1 and TopMetal1. An instance pin whose LEF
port reaches TopVia1, TopMetal1, TopVia2 or TopMetal2 is allowed only on
the ``pad`` pin of an ``sg13g2_IOPad*`` cell or on a bond pad
(``bondpad_*``). A top-level port on those layers must lie inside such a
pad pin of its own net, on the same layer. The check exits 1 on a miss
and 2 when it cannot read its input: a missing file, a missing or
unclosed COMPONENTS, PINS, SPECIALNETS or NETS section, a statement count
that differs from the section header, an unknown layer, via, instance,
master or pin, an unparsed word in a net statement, or a crash.

Snapshot
--------

The check was run on the routed DEF of commit 6cc6119, the layout of the
third whole sign-off run (sha256 8342f8fdd5f93773..., 105 MB, 76,067 nets
in NETS). It passed in 8.5 s on one thread
with 240 MB of memory::

    76131 signal and clock nets (1620 clock, 64 in SPECIALNETS), 4 supply nets not judged
    PASS  signal wiring on Metal1 to Metal5: 0 of 76131 nets with a wire, via or patch above Metal5
    PASS  top metal only at pad and bond-pad pins: 64 bondpad_70x70, 36 sg13g2_IOPadIn,
          28 sg13g2_IOPadOut30mA pins and 64 ports on top metal, 0 of 76131 nets with top metal elsewhere

========== ========= ============ =========== ======== =========
layer      wires     clock wires  length (um) patches  vias
========== ========= ============ =========== ======== =========
Metal1     0         0            0           0
Via1                                                   249,957
Metal2     308,285   12,044       867,782     60,435
Via2                                                   228,450
Metal3     203,895   10,448       1,498,723   10,277
Via3                                                   55,446
Metal4     57,029    3,300        1,166,045   2,890
Via4                                                   31,832
Metal5     30,184    2,273        1,248,941   0
TopVia1                                                0
TopMetal1  0         0            0           0
TopVia2                                                0
TopMetal2  0         0            0           0
========== ========= ============ =========== ======== =========

A wire is one segment between two routing points, and its length is the
centre-line distance without end extensions. The wire, patch and via
counts per layer agree with a separate count of the routing lines in the
NETS section.

Failing runs
------------

Each bad copy was made from the snapshot with one edit and checked with
the same LEFs::

    sed '326098s/NEW Metal3 /NEW TopMetal1 /' 6_final.def > moved.def
    sed '134405s/( 105000 1252000 )/( 250000 1252000 )/' 6_final.def > port.def
    sed '326037s/( u_pad_rx_clk pad )/( u_pad_rx_clk vdd )/' 6_final.def > pin.def
    head -n 1000000 6_final.def > truncated.def
    sed '1000013,1646815d' 6_final.def > cut.def
    sed '326111s/Via2_YX/Via2_QQ/' 6_final.def > unparsed.def

========= ================================================ ==== ===================================================================
copy      edit                                             exit first line of the verdict
========= ================================================ ==== ===================================================================
moved     one Metal3 segment of net _00001_ on TopMetal1   1    MISS  _00001_: routing on TopMetal1
port      port rx_clk moved 145 um into its I/O cell       1    MISS  rx_clk: port rx_clk on TopMetal2 outside the pad pins of its net
pin       rx_clk joined to the I/O cell's vdd pin          1    MISS  rx_clk: pin u_pad_rx_clk/vdd of sg13g2_IOPadIn on TopMetal1
truncated file cut inside NETS                             2    FAIL  cannot check: the file ends inside NETS, with no END line
cut       NETS ends after 35,924 of its 76,067 nets        2    FAIL  cannot check: NETS declares 76067 statements and holds 35924
unparsed  a via name that no LEF or DEF defines            2    FAIL  cannot check: line 326094: net _00001_: unparsed routing word Via2_QQ
missing   a DEF path that does not exist                   2    FAIL  cannot check: FileNotFoundError: [Errno 2] No such file ...
========= ================================================ ==== ===================================================================

In the moved copy the table shows one TopMetal1 wire of 31.2 um, and the
top-metal pin rule still passes. The port copy keeps the port inside the
I/O cell's outline, which an outline test would have let through, so the
port is compared with the pad pin shapes themselves.

Not checked
-----------

The FILLS and BLOCKAGES sections, the supply nets' wiring and the GDS are
not read, so the I/O cells' own top metal and the merged layout are outside
the check. The position of an instance pin is not compared with the net's
wiring, only its master and pin name. A SUBNET or VPIN in a net statement
stops the check with exit 2 rather than being judged. The make target
was run on that layout with FLOW_RESULTS pointed at a folder holding it.
