==============================================
Run 033: fourth release run of 1.2, signed off
==============================================

``make signoff`` at 5a474a5 (run 032's fixes: the derated slice and block
views, the fixed tool environment, ``make slice-pin-paths``, the pending
list for this run) in a clean clone at ``/work/rc2`` with ``build/`` linked
to an empty folder and an empty HOME, under ``env -i``, started at 19:34
and built both levels and both revisions from synthesis.

It ended at 22:09 (2 h 35 min) with every step passing, and release 1.2
is tagged ``release-1.2`` on 5a474a5::

  PASS  slice-layout (1980 s)
  PASS  top-layout (3943 s)
  PASS  rev-b-layout (1545 s)
  SIGNOFF PASS rpb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS rpb_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rpb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS rpb_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  flat-sta (602 s)
  PASS  rev-b-flat-sta (648 s)
  PASS  slice-pin-paths (157 s)
  PASS  handoff (520 s)
  targets: 11 passed, 0 failed (both revisions)
  signoff: 30 passed, 0 open (every miss on the pending list), 0 failed

The pending list held four own rows and no row of a sign-off check:
``clock_tree``, ``eco_stage``, ``top_register_skew`` and
``view_output_arcs``.

1. Trial against release run
============================

Run 032's trial built 6282f76 from an interactive shell in ``/work/rc1``;
this run built 5a474a5, whose differences touch only the block views,
``make slice-pin-paths``, the pending list and the specification. Every
stage result that both builds hold was compared with
``scripts/stage_md5.sh``, the SPEF's date line and the GDS's dates left
out::

  level             stage results compared              equal
  rpb_slice         21, synthesis to 7_final and views  21
  rpb_top           23, synthesis to 7_final, abstract  23
  revision B slice  18, synthesis to 7_final and views  18

All 62 stage results that the two builds hold are equal: 21 of the
slice, 23 of the top and 18 of revision B's slice. The trial's block views
were written by the earlier script and are not compared.

Before the fixed environment, the trial and release tops of 6428b52 parted
at the tree stage (run 030) and ended with 3,002 and 2,361 hold cells.

2. Figures
==========

Each figure below was measured in this run; run 031 is the third release
run of 1.2, which failed flat hold::

  figure                                      run 031          run 033
  slice setup at SS / hold (sign-off)         +11.5 / +1.6     +11.5 / +1.6
  top setup at SS / hold (sign-off)           +68.8 / +8.0     +27.8 / +8.0
  flat setup at SS, revision A / B            +41.8 / +39.5    +27.8 / +27.8
  flat hold at FF, revision A / B             -2.5 / -2.9      +2.4 / +2.2
  flat hold at FF, violating endpoints        20 / 24          0 / 0
  flat boundary hold at FF, A / B             6.6 / 6.8        8.9 / 9.2
  top register skew at SS                     65.5             68.2
  slice clock pins apart, SS / FF             5.0 / 7.7        2.3 / 7.1
  slice clock pin slew at FF                  10.0 to 10.9     10.0 to 10.9
  worst clock-net slew at TT, top / slice     55.1 / 54.7      57.5 / 54.7
  slice hold cells                            1,663            1,663
  top hold cells (ECO stage's)                2,361 (1)        3,628 (374)
  block standard cells                        130,553          131,822
  block standard cells without spares         128,030          129,299
  power at TT on the workload, A / B          213.59 / 213.73  213.64 / 213.76 mW
  revision B cells added / moved              0 / 0            0 / 0
  revision B layers that differ               9, no base       9, no base

The worst flat setup path of both revisions is ``ctl_wlast[1]`` into
``u_ingress1.ready_q`` (+27.8 ps at SS), a top input port behind two hold
cells that the tree stage placed for its early register (record 032). The
worst flat hold path of revision A is ``u_sliceN/codeword[140]`` into the
check SRAM ``u_replay_buffer.u_check.u_macro`` inside each slice (+2.4 ps
at FF), and of revision B the same (+2.2 ps); the slice's own sign-off reads
its worst hold at +1.6 ps (revision B +1.4 ps). Every ``phy_`` and
``dfi_`` path of the slices meets hold at FF in flat timing with at least
12.0 ps (slice 0, ``phy_syn[12]``; slice 3, ``phy_rd_data[802]``), and
setup at SS with at least 175.6 ps.

The top's hold cells grew by 1,267: 783 lie between top ports and slice
inputs (``phy_``), which the derated views now show the top, and the
ports' paths to top registers took 2,238 against 1,759. The top's setup
fell from +68.8 to +27.8 ps on the ``ctl_wlast[1]`` path above. Both stay
open under ``clock_tree`` and ``top_register_skew``.

3. Slice-pin paths, top and flat
================================

The ten worst setup and hold paths through slice pins as the top reads
them on the slice views, beside flat timing's reading of the same pin
(``build/slice_pins``), in ps::

  corner check rank pin                             top    flat  difference
  SS    setup    1 u_slice0/scan_out[1]          115.6   110.5    -5.1
  SS    setup    2 u_slice3/scan_out[1]          133.0   128.1    -4.9
  SS    setup    3 u_slice0/scan_out[0]          133.6   128.3    -5.3
  SS    setup    4 u_slice0/scan_out[4]          135.2   129.9    -5.3
  SS    setup    5 u_slice0/scan_out[7]          136.2   131.2    -5.0
  SS    setup    6 u_slice0/scan_out[2]          138.8   133.2    -5.6
  SS    setup    7 u_slice3/scan_out[7]          146.4   141.6    -4.8
  SS    setup    8 u_slice0/scan_out[6]          154.0   149.2    -4.8
  SS    setup    9 u_slice0/scan_out[3]          157.0   151.4    -5.6
  SS    setup   10 u_slice0/scan_in[4]           161.6   141.6   -20.0
  SS    hold     1 u_slice2/scan_in[3]            40.7    69.4    28.7
  SS    hold     2 u_slice1/phy_syn[61]           42.6    52.2     9.6
  SS    hold     3 u_slice3/phy_rd_last           43.0    53.8    10.8
  SS    hold     4 u_slice1/phy_rd_tag[6]         44.1    53.9     9.8
  SS    hold     5 u_slice1/phy_rd_tag[2]         44.1    53.7     9.6
  SS    hold     6 u_slice1/phy_syn[48]           44.1    53.7     9.6
  SS    hold     7 u_slice1/phy_syn_tag[0]        44.3    53.8     9.5
  SS    hold     8 u_slice3/phy_syn[61]           44.5    55.1    10.6
  SS    hold     9 u_slice1/phy_syn[46]           44.7    54.4     9.7
  SS    hold    10 u_slice1/phy_rd_tag[5]         44.8    54.6     9.8
  FF    setup    1 u_slice0/scan_out[1]          281.5   278.1    -3.4
  FF    setup    2 u_slice0/scan_out[4]          291.6   287.8    -3.8
  FF    setup    3 u_slice0/scan_out[0]          291.6   287.9    -3.7
  FF    setup    4 u_slice0/scan_out[2]          294.5   290.7    -3.8
  FF    setup    5 u_slice3/scan_out[1]          295.1   291.9    -3.2
  FF    setup    6 u_slice0/scan_out[3]          297.3   292.6    -4.7
  FF    setup    7 u_slice0/scan_out[7]          301.2   297.9    -3.3
  FF    setup    8 u_slice0/scan_out[6]          304.4   301.4    -3.0
  FF    setup    9 u_slice3/scan_out[7]          305.9   303.4    -2.5
  FF    setup   10 u_slice3/scan_out[0]          309.1   306.6    -2.5
  FF    hold     1 u_slice3/phy_rd_data[34]        8.0    12.0     4.0
  FF    hold     2 u_slice0/phy_syn[12]            8.3    12.0     3.7
  FF    hold     3 u_slice3/phy_rd_last            8.3    12.1     3.8
  FF    hold     4 u_slice3/phy_syn[8]             8.3    12.2     3.9
  FF    hold     5 u_slice3/phy_rd_data[28]        8.4    12.4     4.0
  FF    hold     6 u_slice0/phy_rd_data[2]         8.5    12.3     3.8
  FF    hold     7 u_slice0/phy_rd_tag[4]          8.7    12.5     3.8
  FF    hold     8 u_slice0/phy_syn_tag[5]         8.7    12.4     3.7
  FF    hold     9 u_slice3/phy_syn[51]            8.8    12.7     3.9
  FF    hold    10 u_slice0/phy_rd_data[136]       8.9    12.1     3.2

A positive difference means that the top reads the path more carefully
than flat timing. Four differences remain:

* Hold at a slice input reads 3.2 to 4.0 ps more carefully at FF and 9.5
  to 10.8 ps at SS, because the hold arcs take the clock at the slice
  port's slew bound (18.2 and 37.1 ps) where the top's tree gives 10.0 to
  10.9 and 17.0 to 20.3 ps. ``u_slice2/scan_in[3]`` reads 28.7 ps more
  carefully at SS, since its data arrives with a slow edge that the scalar
  arc takes as sharp.
* Setup at a slice input with a slow data edge reads more hopefully, by
  20.0 ps at SS on ``u_slice0/scan_in[4]`` (161.6 against 141.6 ps).
* Setup at a slice output reads 2.5 to 5.6 ps more hopefully, because the
  delay arcs are written at a sharp clock edge at the slice's clock port.
* Hold at a slice output reads more hopefully by the spread between the
  output's latest and earliest path (12.9 to 14.5 ps at SS on
  ``u_slice2/log_addr`` in run 031), since the arcs hold the latest;
  pending row ``view_output_arcs``. Flat timing's boundary hold, 8.9 ps at
  FF here, judges these paths inside the block.

The block's own views for the chip were written for the first time with
derated check arcs in this run: the derate added up to 19.2 ps to a hold
arc at FF and 35.2 ps at SS (``ctl_wdata[472]``), and up to 20.6 and
37.4 ps to a setup arc (``ctl_wlast[1]``). ``make handoff`` passed on both
revisions.

Not checked: the block's own views at the chip's pins against flat timing
of a chip; the spread between the latest and earliest path of the block's
outputs was not measured.
