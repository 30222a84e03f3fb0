import pathlib
import re
import sys

MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]


def liberty_view(source, target):
    # drop the 0.04 ns input slew limit, the SDC sets the real one
    text = source.read_text()
    text, count = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)
    if count == 0:
        sys.exit(f"no pin slew limit found in {source}")
    target.write_text(text)


def lef_view(source, target):
    # antenna gate area on every signal input so the router repairs nets into the macro
    text = source.read_text()
    text, count = re.subn(r"(\n(\s*)DIRECTION INPUT ;\n)", r"\1\2ANTENNAGATEAREA 0.06 ;\n", text)
    if count == 0:
        sys.exit(f"no input pins found in {source}")
    target.write_text(text)


def main():
    pdk = pathlib.Path(sys.argv[1]) / "sky130A/libs.ref/sky130_sram_macros"
    out = pathlib.Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    for macro in MACROS:
        liberty_view(pdk / f"lib/{macro}_TT_1p8V_25C.lib", out / f"{macro}.lib")
        lef_view(pdk / f"lef/{macro}.lef", out / f"{macro}.lef")


main()
