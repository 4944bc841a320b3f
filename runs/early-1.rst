Early sign-off of the placed layout
===================================

The early run (constraints and taps, ideal clocks) was made on the placed DEF
of place-3, once with the sign-off configuration as committed and once with a
mode for each constraint file.

With the configuration as committed, every SDC file of the design description
is read into one functional session. scan_clk then appears in functional mode
and the capture and shift limits match no mode, so the sdc check fails::

    FAIL  sdc          10 of 12 items passed
            fail period/func: scan_clk: 10 ns, and neither the design's clocks
            nor a [[timing.clock]] period_ns gives its limit
            fail unmatched: 3 tighter limits bind nothing

With these modes added to the configuration, the run passes every check that
an early run judges::

    [[mode]]
    name = "func"
    sdc = ["constraints/prbx_func.sdc"]
    [[mode]]
    name = "capture"
    sdc = ["constraints/prbx_capture.sdc"]
    [[mode]]
    name = "shift"
    sdc = ["constraints/prbx_shift.sdc"]

=============  ============================  ==============================
Check          One session                   A session a mode
=============  ============================  ==============================
lock           pass                          pass
placement      pass (taps)                   pass (taps)
exceptions     pass, 3 of 3                  pass, 3 of 3
constrained    pass, 12 of 12                pass, 26 of 26
sdc            fail, 10 of 12                pass, 30 of 30
verdict        SIGNOFF FAIL                  SIGNOFF PARTIAL
=============  ============================  ==============================

The 16 exceptions cover 4,020 endpoints. Their bounds are 941 ps for the
crossings and core_rst_n, 2,035 ps for bf_rst_n and 5 ns for both resets in
shift. The resets are timed by their set_max_delay alone, as intended. Slack, clock trees and
parasitics are not judged by an early run.
