#!/usr/bin/env python3
"""Writes a PNG of a placed or routed DEF, drawn by OpenROAD without a display."""

import argparse
import os
import subprocess
import sys
import tempfile
from pathlib import Path

HIDDEN = ["Nets/Power", "Nets/Ground", "Layers/met1", "Layers/via", "Layers/met4",
          "Layers/via4", "Layers/met5"]

SCRIPT = """\
read_lef {tech_lef}
read_lef {cell_lef}
read_lef {macro_lef}
read_def {def_file}
save_image -resolution {resolution} {options} {png}
"""


def main():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref"
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--tech-lef", default=str(kit / "sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef"))
    parser.add_argument("--cell-lef", default=str(kit / "sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef"))
    parser.add_argument("--resolution", type=float, default=1.5, help="um per pixel")
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    for name in ("def_file", "macro_lef", "tech_lef", "cell_lef"):
        if not Path(getattr(args, name)).is_file():
            sys.exit(f"layout_picture: {getattr(args, name)} is missing")
    png = Path(args.png).resolve()
    png.unlink(missing_ok=True)

    options = " ".join(f"-display_option {{{name} false}}" for name in HIDDEN)
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "picture.tcl"
        script.write_text(SCRIPT.format(tech_lef=args.tech_lef, cell_lef=args.cell_lef, macro_lef=args.macro_lef,
                                        def_file=Path(args.def_file).resolve(), resolution=args.resolution,
                                        options=options, png=png))
        environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(args.threads), str(script)],
                                env=environment, capture_output=True, text=True, timeout=1200)
    if result.returncode != 0 or not png.is_file() or png.stat().st_size == 0:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit(f"layout_picture: no picture written (exit {result.returncode})")
    print(f"wrote {png}")


if __name__ == "__main__":
    main()
