# Driver library, layout probe and the training harness

import os
import subprocess

import pytest

from driver import Driver, layout_differences
from emulator import Device

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))


def pytest_addoption(parser):
    parser.addoption("--library", default=os.environ.get("TINEOLA_DRIVER_LIBRARY",
                                                         os.path.join(ROOT, "build", "driver",
                                                                      "libtineola_driver.so")))
    parser.addoption("--probe-dir", default=os.environ.get("TINEOLA_HOST_BUILD",
                                                           os.path.join(ROOT, "build", "driver-test")))


@pytest.fixture(scope="session")
def library(request):
    path = request.config.getoption("--library")
    if not os.path.isfile(path):
        pytest.fail(f"driver library missing: {path}, build it with make driver-check")
    return path


@pytest.fixture(scope="session")
def layout(request):
    """Sizes and offsets of the driver's structures, as the header gives them to a C compiler."""
    folder = request.config.getoption("--probe-dir")
    os.makedirs(folder, exist_ok=True)
    probe = os.path.join(folder, "layout")
    subprocess.run(["gcc", "-std=c99", "-Wall", "-Wextra", "-Werror", "-I", os.path.join(ROOT, "sw"), "-o", probe,
                    os.path.join(HERE, "layout.c")], check=True)
    output = subprocess.run([probe], check=True, capture_output=True, text=True).stdout
    differences = layout_differences(output)
    if differences:
        pytest.fail("ctypes structures differ from sw/tineola_driver.h: " + "; ".join(differences))
    return dict(line.split() for line in output.splitlines())


@pytest.fixture
def connect(library, layout):
    def make(device):
        return Driver(library, device, int(layout["tineola_context"]))
    return make


@pytest.fixture
def bring_up(connect):
    """Device with the driver powered up on it, at a frame length and loss threshold."""
    def make(eyes, bit_offsets=None, frame_length=6144, loss_frames=5, **options):
        device = Device(eyes, bit_offsets, **options)
        driver = connect(device)
        status = driver.power_up(frame_length, loss_frames)
        assert status == 0, f"tineola_power_up returned {status}"
        return device, driver
    return make


def pytest_sessionfinish(session, exitstatus):
    # a skipped test is a check that did not run, so the session fails
    reporter = session.config.pluginmanager.get_plugin("terminalreporter")
    skipped = len(reporter.stats.get("skipped", [])) if reporter else 0
    if skipped and session.exitstatus == 0:
        print(f"\ndriver-test: {skipped} tests skipped, which fails the run", flush=True)
        session.exitstatus = 1
