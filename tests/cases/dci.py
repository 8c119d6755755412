#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# dci.py : test frames from the openjpeg encoder
# -----------------------------------------------------------------------------

import os
import shutil
import subprocess
import time

import numpy as np

ENCODER = "opj_compress"
THREADS = "2"


# =============================================================================
# Synthetic 12-bit pictures
# =============================================================================
def write_ppm(path, planes):
    height, width = planes[0].shape
    pixels = np.clip(np.stack(planes, axis=-1), 0, 4095).astype(">u2")
    with open(path, "wb") as out:
        out.write(b"P6\n%d %d\n4095\n" % (width, height))
        out.write(pixels.tobytes())


def smooth_field(width, height, period_x, period_y):
    y, x = np.mgrid[0:height, 0:width]
    return 2048 + 1500 * np.sin(x / period_x) * np.cos(y / period_y)


def picture_4k(path):
    # Each component gets its own grain, so the colour transform leaves detail
    # in every band and nearly every code-block is included.
    rng = np.random.default_rng(4096)
    base = smooth_field(4096, 2160, 97.0, 61.0)
    write_ppm(path, [base + 150 * comp + 40 * rng.standard_normal(base.shape)
                     for comp in range(3)])


def picture_2k(path):
    # Four high-contrast squares on the top resolution's precinct grid fill
    # their precincts in every layer, the rest stays nearly flat.
    rng = np.random.default_rng(2048)
    base = smooth_field(2048, 1080, 150.0, 90.0)
    planes = []
    for comp in range(3):
        grain = rng.standard_normal(base.shape)
        for px, py in ((1, 1), (2, 1), (5, 3), (6, 0)):
            area = (slice(py * 256, py * 256 + 256), slice(px * 256, px * 256 + 256))
            grain[area] = 1000 * rng.standard_normal((256, 256))
        planes.append(base + 150 * comp + grain)
    write_ppm(path, planes)


# =============================================================================
# Encoder runs
# =============================================================================
DCI4K_OPTIONS = ["-cinema4K", "-n", "7", "-PLT", "-TLM"]

CPRL2K_OPTIONS = ["-n", "6", "-b", "32,32",
                  "-c", "[256,256],[256,256],[256,256],[256,256],[256,256],[128,128]",
                  "-p", "CPRL", "-SOP", "-EPH", "-PLT", "-TLM",
                  "-r", "80,30,12,6,1"]


def encode(picture, options, folder, name):
    if shutil.which(ENCODER) is None:
        raise RuntimeError(f"{ENCODER} not found (Debian package libopenjp2-tools)")
    os.makedirs(folder, exist_ok=True)
    source = os.path.join(folder, name + ".ppm")
    target = os.path.join(folder, "stream.j2c")
    picture(source)
    command = [ENCODER, "-i", source, "-o", target, "-threads", THREADS] + options
    start = time.monotonic()
    run = subprocess.run(command, capture_output=True, text=True)
    seconds = time.monotonic() - start
    os.remove(source)
    if run.returncode != 0 or not os.path.exists(target):
        raise RuntimeError(f"{' '.join(command)} failed:\n{run.stdout}{run.stderr}")
    with open(target, "rb") as stream:
        return stream.read(), seconds, command


def dci4k(folder):
    return encode(picture_4k, DCI4K_OPTIONS, folder, "dci4k")


def cprl2k(folder):
    return encode(picture_2k, CPRL2K_OPTIONS, folder, "cprl2k")
