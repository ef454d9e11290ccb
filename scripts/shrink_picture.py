#!/usr/bin/env python3
"""Scale a layout picture down to a small palette PNG for the repository."""
import argparse

from PIL import Image

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--width", type=int, default=480)
arguments = parser.parse_args()

image = Image.open(arguments.source).convert("RGB")
height = round(image.height * arguments.width / image.width)
small = image.resize((arguments.width, height), Image.LANCZOS)
small = small.quantize(colors=48)
small.save(arguments.target, optimize=True)
