# Newburgh-RFP jump threshold and estimator

import math

import numpy as np
import pytest

TRIALS = 200_000
SEGMENT_READS = [1, 2, 3, 8, 20, 63]


def table_p(n):
    return n * n + n + 1


def table_r(reads):
    return (131072 + reads) // (2 * reads)


def table_d(m):
    return m * (m * m - 1) // 6


def table_c(n):
    return (512 * (n + 1) + (n - 1)) // (2 * (n - 1))


def fold(cross, reads):
    return (cross * table_r(reads)) >> 13


def jump_statistic(reads):
    # e = n d - S1 for the read after a segment of n + 1 reads
    n = reads.shape[1] - 2
    last = reads[:, n]
    first = reads[:, 0]
    difference = reads[:, n + 1] - last
    return n * difference - (last - first), last - first


def read_noise_ramps(rng, n, sigma, slope=25.0):
    times = np.arange(n + 2)
    return 1000.0 + slope * times + sigma * rng.standard_normal((TRIALS, n + 2))


def shot_noise_ramps(rng, n, flux, gain):
    electrons = rng.poisson(flux * gain, size=(TRIALS, n + 1)) / gain
    start = np.full((TRIALS, 1), 1000.0)
    return np.hstack([start, 1000.0 + np.cumsum(electrons, axis=1)])


@pytest.mark.parametrize("n", SEGMENT_READS)
def test_read_noise_variance(n):
    rng = np.random.default_rng(100 + n)
    sigma = 4.0
    e, _ = jump_statistic(read_noise_ramps(rng, n, sigma))
    expected = 2.0 * sigma**2 * table_p(n)
    ratio = e.var() / expected
    print(f"read noise n={n}: var(e) / 2 sigma^2 P(n) = {ratio:.4f}")
    assert ratio == pytest.approx(1.0, abs=0.02)


@pytest.mark.parametrize("gain", [1.0, 4.0])
@pytest.mark.parametrize("n", SEGMENT_READS)
def test_shot_noise_variance(n, gain):
    rng = np.random.default_rng(200 + n)
    flux = 300.0
    e, s1 = jump_statistic(shot_noise_ramps(rng, n, flux, gain))
    expected = flux / gain * n * (n + 1)
    ratio = e.var() / expected
    print(f"shot noise n={n} g={gain}: var(e) / (lambda/g) n (n + 1) = {ratio:.4f}")
    assert ratio == pytest.approx(1.0, abs=0.02)
    assert s1.mean() == pytest.approx(n * flux, rel=0.01)


def chip_threshold(n, s1, rn, sn):
    shot = np.floor(sn * (n + 1) * np.maximum(s1, 0) / 256.0)
    return rn * table_p(n) + shot


@pytest.mark.parametrize("k", [2.0, 3.0])
@pytest.mark.parametrize("n", [1, 2, 5, 20])
def test_threshold_rate(n, k):
    rng = np.random.default_rng(300 + n + int(10 * k))
    sigma = 3.0
    flux = 200.0
    gain = 2.0
    rn = round(2 * k * k * sigma**2)
    sn = round(256 * k * k / gain)

    reads = shot_noise_ramps(rng, n, flux, gain)
    reads = reads + sigma * rng.standard_normal(reads.shape)
    e, s1 = jump_statistic(reads)
    threshold = chip_threshold(n, s1, rn, sn)

    variance = 2.0 * sigma**2 * table_p(n) + flux / gain * n * (n + 1)
    assert threshold.mean() / (k * k) == pytest.approx(variance, rel=0.03)

    rate = np.mean(e * e > threshold)
    expected = math.erfc(k / math.sqrt(2.0))
    print(f"n={n} k={k}: false-jump rate {rate:.5f}, Gaussian tail {expected:.5f}")
    assert rate == pytest.approx(expected, rel=0.15)


def segment_sums(values):
    m = len(values)
    offset = [y - values[0] for y in values]
    cross = sum((2 * t - (m - 1)) * y for t, y in enumerate(offset))
    return cross, table_d(m)


def test_estimator_example():
    segments = [[0, 14], [100, 110, 120, 130, 140]]
    sums = [segment_sums(s) for s in segments]
    assert sums == [(14, 1), (200, 20)]
    pooled = sum(q for q, _ in sums) / sum(d for _, d in sums)
    assert pooled == pytest.approx(214 / 21)

    # one slope, one offset per segment
    rows = []
    targets = []
    for index, segment in enumerate(segments):
        for t, y in enumerate(segment):
            row = [t] + [1.0 if j == index else 0.0 for j in range(len(segments))]
            rows.append(row)
            targets.append(y)
    solution = np.linalg.lstsq(np.array(rows, dtype=float), np.array(targets, dtype=float), rcond=None)[0]
    assert solution[0] == pytest.approx(214 / 21)

    # weighting each segment's slope by its differences gives another estimate
    weighted = (14 * 1 + 10 * 4) / 5
    assert weighted == pytest.approx(10.8)
    assert abs(weighted - pooled) > 0.5

    # chip arithmetic with READS = 7
    reads = 7
    pool_num = sum(fold(q, reads) for q, _ in sums)
    pool_den = sum(d for _, d in sums)
    slope = pool_num * reads / (8 * pool_den)
    print(f"pooled slope {pooled:.4f}, chip record {pool_num}/{pool_den} gives {slope:.4f}")
    assert (pool_num, pool_den) == (243, 21)
    assert abs(pool_num / 8 - 214 / reads) <= len(sums) / 8


def test_table_widths():
    assert table_r(2) == 32768
    assert max(table_r(n) for n in range(2, 65)) < 1 << 16
    assert table_d(64) == 43680
    assert table_p(63) < 1 << 12
    assert table_c(2) == 768
    assert max(table_c(n) for n in range(2, 64)) < 1 << 10


def jump_flagged(reads, y, rn, sn, vg):
    # spec jump test of read y against the segment given by reads
    n = len(reads) - 1
    last, first = reads[-1], reads[0]
    s1 = last - first
    sq = sum((b - a) ** 2 for a, b in zip(reads, reads[1:]))
    e = n * (y - last) - s1
    t1 = rn * table_p(n) + (sn * (n + 1) * max(s1, 0)) // 256
    t2 = 0
    if vg and n >= 2:
        t2 = (vg * table_c(n) * max(n * sq - s1 * s1, 0)) // 65536
    return e * e > t1 and e * e > t2


def test_large_difference_case():
    # the bench's segment {1000, 25000, 52000} and the read 52000 that follows it
    reads = [1000, 25000, 52000]
    assert not jump_flagged(reads[:2], reads[2], 0xFFFF, 0xFFFF, 0xFFFF)
    assert not jump_flagged(reads, 52000, 0xFFFF, 0xFFFF, 0xFFFF)
    assert jump_flagged(reads, 52000, 0xFFFF, 0xFFFF, 0)
    print("differences of 24000 and 27000 DN: the read is kept by the segment-variance threshold alone")
