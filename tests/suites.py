# Test suites and the groups that run them
# Each suite is a shell command run from the repository root. It must end by
# printing "N passed, N failed" (or a pytest summary) and exit non-zero on failure.

SUITES = [
    dict(name="lint", cmd="make -s lint", groups=["ci", "release"], timeout=600),
    dict(name="pins", cmd="python3 tests/test_pins.py", groups=["ci", "release"], timeout=300),
    dict(name="lane", cmd="tb/lane/run.sh", groups=["ci", "release"], timeout=1200),
    dict(name="model", cmd="python3 -m pytest -q tests/test_model.py tests/test_model_reference.py tests/test_toplevel_model.py", groups=["ci", "release"], timeout=300),
    dict(name="agreement", cmd="python3 -m model.agreement --out build/model_agreement.rst", groups=["ci", "release"], timeout=600),
    dict(name="sensor_port", cmd="tb/sensor_port/run.sh", groups=["ci", "release"], timeout=300),
    dict(name="slice", cmd="tb/slice/run.sh", groups=["ci", "release"], timeout=300),
    dict(name="sdram", cmd="bash tb/sdram/run.sh", groups=["ci", "release"], timeout=1200),
    dict(name="net", cmd="bash tb/net/run.sh", groups=["ci", "release"], timeout=900),
    dict(name="net_full_rate", cmd="bash tb/net/full_rate.sh", groups=["release"], timeout=2400),
    dict(name="sensor", cmd="bash tb/sensor/run.sh", groups=["ci", "release"], timeout=1200),
    dict(name="calib", cmd="bash tb/sensor/run_calib.sh", groups=["ci", "release"], timeout=600),
    dict(name="cornerturn", cmd="bash tb/cornerturn/run.sh", groups=["ci", "release"], timeout=1200),
    dict(name="cdc", cmd="bash tb/common/run.sh", groups=["ci", "release"], timeout=900),
    dict(name="ctrl", cmd="bash tb/ctrl/run.sh", groups=["ci", "release"], timeout=900),
    dict(name="synth", cmd="make -s pack", groups=["ci", "release"], timeout=1500),
    dict(name="faults", cmd="python3 scripts/mutants.py run", groups=["ci", "release"], timeout=2400),
    dict(name="cdc_proof", cmd="bash formal/cdc/run.sh", groups=["release"], timeout=1200),
    dict(name="ctrl_timing", cmd="bash tb/ctrl/ooc.sh", groups=["release"], timeout=1800),
    dict(name="top", cmd="python3 tb/top/run.py", groups=["ci", "release"], timeout=1800),
    dict(name="top_release", cmd="python3 tb/top/run.py --set release", groups=["release"], timeout=5400),
    dict(name="xcheck", cmd="bash tb/top/xcheck.sh", groups=["release"], timeout=3600),
    dict(name="netlist", cmd="bash tb/top/netlist.sh", groups=["release"], timeout=5400),
    dict(name="coverage", cmd="TOP_SET=release bash scripts/coverage.sh --commit HEAD", groups=["release"], timeout=3600),
    dict(name="fullsize", cmd="bash tb/fullsize/run.sh", groups=["release"], timeout=3000),
    dict(name="clocks", cmd="python3 scripts/check_clocks.py", groups=["ci", "release"], timeout=60),
    dict(name="hold", cmd="bash tests/cases/hold/run.sh", groups=["ci", "release"], timeout=300),
    dict(name="docs", cmd="bash tests/cases/docs/run.sh", groups=["ci", "release"], timeout=120),
]
