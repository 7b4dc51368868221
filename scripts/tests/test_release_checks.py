"""Release check drivers and their committed case."""

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tb"))

import full_length  # noqa: E402
import release_cases  # noqa: E402

COMMIT_LINES = "".join(f"full-length: 1 commits and 0 squelches while the link clocks ran, 1 squelches after, "
                       f"tb_top.dut.u_core.g_subcarrier[{k}].u_core.u_commits\n" for k in range(4))
COMMIT_READS = "[1300.000 us] drain complete\n" + "".join(
    f"[{1310 + 6 * k}.000 us] read 0x{0x0106 + 64 * k:04x} = 0x00000001\n" for k in range(4))

GOOD_LOG = COMMIT_READS + COMMIT_LINES + """TB RESULT PASS at 1400.000 us of simulation
full-length: subcarrier 0, 16 frames, 24384 beats from 250.000 to 1036.270 us, payload 1.984777 Gb/s
full-length: subcarrier 1, 16 frames, 24384 beats from 260.000 to 1046.270 us, payload 1.984777 Gb/s
full-length: subcarrier 2, 16 frames, 24384 beats from 270.000 to 1056.270 us, payload 1.984777 Gb/s
full-length: subcarrier 3, 16 frames, 24384 beats from 280.000 to 1066.270 us, payload 1.984777 Gb/s
full-length: bus payload 7.939088 Gb/s
full-length: out_clk_p 140.0000 MHz over 180000 edges, 120000 valid beats
""" + "".join(f"full-length: skew buffer fill high-water 640 words, 0 overflow cycles, tb_top.x{k}\n"
              for k in range(16)) + "".join(
    f"full-length: output FIFO level high-water 20 words, 0 writes refused, tb_top.f{k}\n" for k in range(4))


# Figures of a 4,096-symbol run at -200 ppm, 1,012 beats a frame
GOOD_LOG_4096 = (GOOD_LOG.replace("16 frames, 24384 beats", "24 frames, 24288 beats")
                 .replace("1.984777", "1.976167").replace("7.939088", "7.904669"))


# Counters of a run at 3e-2: 15 frames in lock on every lane, 231 sync word errors over 7,680 bits
COUNTER_READS = "".join(f"[{1400 + k}.000 us] read 0x{0x0100 + 16 * lane + index:04x} = 0x{value:08x}\n"
                        for k, (lane, index, value) in enumerate(
                            (lane, index, value) for lane in range(16)
                            for index, value in ((0, 15), (1, 14 + (lane < 7)), (2, lane == 3))))
BER_LOG = GOOD_LOG + COUNTER_READS


def judge(tmp_path, text, ppm=200, frame_length=6144, ber=0.0):
    log = tmp_path / "run.log"
    log.write_text(text)
    return full_length.judge("run", ppm, frame_length, log, ber)


def test_full_length_judge_accepts_the_offered_rate(tmp_path):
    figures, problems = judge(tmp_path, GOOD_LOG)
    assert problems == []
    assert abs(figures["offered"] - 7.939088) < 1e-5 and figures["frames"] == 16


def test_full_length_judge_takes_the_rate_of_each_mode(tmp_path):
    assert abs(full_length.offered_rate(200, 4096) - 7.908) < 5e-4
    assert abs(full_length.offered_rate(200, 6144) - 7.939) < 5e-4
    figures, problems = judge(tmp_path, GOOD_LOG_4096, -200, 4096)
    assert problems == []
    assert abs(figures["offered"] - 7.904669) < 1e-5 and figures["frames"] == 24


def test_full_length_judge_refuses_bad_runs(tmp_path):
    assert judge(tmp_path, GOOD_LOG.replace("7.939088", "7.930000"))[1]
    assert judge(tmp_path, GOOD_LOG, ppm=-200)[1]
    assert judge(tmp_path, GOOD_LOG.replace("0 writes refused, tb_top.f2", "3 writes refused, tb_top.f2"))[1]
    assert judge(tmp_path, GOOD_LOG.replace("0 overflow cycles, tb_top.x5", "7 overflow cycles, tb_top.x5"))[1]
    assert judge(tmp_path, GOOD_LOG.replace("16 frames, 24384", "4 frames, 6096"))[1]
    assert judge(tmp_path, GOOD_LOG.replace("full-length: bus payload", "bus"))[1]
    assert judge(tmp_path, "\n".join(GOOD_LOG.splitlines()[:-1]))[1]


def test_full_length_judge_refuses_a_run_of_the_other_mode(tmp_path):
    assert judge(tmp_path, GOOD_LOG, 200, 4096)[1]
    assert judge(tmp_path, GOOD_LOG_4096, -200, 6144)[1]


def test_full_length_judge_refuses_a_lost_or_repeated_beat(tmp_path):
    lost = GOOD_LOG_4096.replace("subcarrier 2, 24 frames, 24288", "subcarrier 2, 24 frames, 24287")
    repeated = GOOD_LOG.replace("subcarrier 1, 16 frames, 24384", "subcarrier 1, 16 frames, 24385")
    assert any("-1 against 1012" in problem for problem in judge(tmp_path, lost, -200, 4096)[1])
    assert any("+1 against 1524" in problem for problem in judge(tmp_path, repeated)[1])


def test_full_length_judge_refuses_a_squelch_or_recommit(tmp_path):
    squelched = GOOD_LOG.replace("1 commits and 0 squelches while the link clocks ran, 1 squelches after, "
                                 "tb_top.dut.u_core.g_subcarrier[2]",
                                 "1 commits and 1 squelches while the link clocks ran, 1 squelches after, "
                                 "tb_top.dut.u_core.g_subcarrier[2]")
    recommitted = GOOD_LOG.replace("1 commits and 0 squelches while the link clocks ran, 1 squelches after, "
                                   "tb_top.dut.u_core.g_subcarrier[1]",
                                   "2 commits and 0 squelches while the link clocks ran, 1 squelches after, "
                                   "tb_top.dut.u_core.g_subcarrier[1]")
    counted = GOOD_LOG.replace("read 0x0146 = 0x00000001", "read 0x0146 = 0x00000002")
    unread = GOOD_LOG.replace("read 0x0186 = 0x00000001", "")
    for text in (squelched, recommitted, counted, unread):
        assert judge(tmp_path, text)[1]
    assert any("g_subcarrier[2]" in problem for problem in judge(tmp_path, squelched)[1])
    assert judge(tmp_path, GOOD_LOG.replace(COMMIT_LINES, COMMIT_LINES.split("\n", 1)[1]))[1]
    assert judge(tmp_path, GOOD_LOG.replace("drain complete", "drain"))[1]


def test_full_length_judge_takes_the_line_error_ratio_from_the_counters(tmp_path):
    figures, problems = judge(tmp_path, BER_LOG, ber=3e-2)
    assert problems == []
    assert figures["lane_frames"] == 240 and figures["sync_errors"] == 231 and figures["misses"] == 1
    assert abs(figures["sync_ratio"] - 231 / 7680) < 1e-9


def test_full_length_judge_refuses_counters_that_do_not_show_the_line_errors(tmp_path):
    assert judge(tmp_path, GOOD_LOG, ber=3e-2)[1]
    assert judge(tmp_path, BER_LOG.replace("read 0x01f1", "read 0x01f3"), ber=3e-2)[1]
    clean = "".join(line + "\n" for line in BER_LOG.splitlines()
                    if not re.search(r"read 0x01[0-9a-f]1 ", line))
    clean += "".join(f"[1500.000 us] read 0x{0x0101 + 16 * lane:04x} = 0x00000000\n" for lane in range(16))
    assert "read 0x0101 = 0x00000000" in clean
    assert any("error ratio" in problem for problem in judge(tmp_path, clean, ber=3e-2)[1])
    doubled = BER_LOG.replace("read 0x0101 = 0x0000000f", "read 0x0101 = 0x000000f0")
    assert any("error ratio" in problem for problem in judge(tmp_path, doubled, ber=3e-2)[1])


def test_line_error_cases_use_the_shipped_settings():
    for ppm, length in ((200, 6144), (-200, 6144), (200, 4096), (-200, 4096)):
        case, reads = release_cases.line_errors(ppm, length)
        assert all(sc.ber == 3e-2 and sc.ppm == ppm for sc in case.subcarriers)
        assert case.qualify == {6144: 750, 4096: 400}[length]
        assert (case.thresholds.sync_errors, case.thresholds.lock_hits, case.thresholds.loss_frames) == (5, 3, 5)
        assert case.setup_writes() == [(0x0007, case.qualify), (0x0002, length), (0x0006, 16384)]
        commits = [read for read in reads if read[0] >= 0x0100 and read[0] & 0xF == 6]
        assert commits == [(0x0106 + 64 * sc, 0xFFFFFFFF, 1) for sc in range(4)]
        assert case.name in full_length.CASES and full_length.CASES[case.name] == (ppm, length, 3e-2)


def test_smoke_case_is_as_generated(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "tb" / "release_cases.py"), "--out", str(tmp_path),
                             "smoke"], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    assert result.returncode == 0
    committed = ROOT / "tests" / "cases" / "smoke"
    fresh = sorted(path.name for path in (tmp_path / "smoke").iterdir())
    assert fresh == sorted(path.name for path in committed.iterdir())
    for name in fresh:
        assert (tmp_path / "smoke" / name).read_bytes() == (committed / name).read_bytes(), name
