"""Release check drivers and their committed case."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tb"))

import full_length  # noqa: E402

GOOD_LOG = """TB RESULT PASS at 1400.000 us of simulation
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


def judge(tmp_path, text, ppm=200, frame_length=6144):
    log = tmp_path / "run.log"
    log.write_text(text)
    return full_length.judge("run", ppm, frame_length, log)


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
