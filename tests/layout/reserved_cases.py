#!/usr/bin/env python3
"""Small DEFs for scripts/check_reserved_tracks.py, each with the verdict it must get."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "scripts", "check_reserved_tracks.py")

# Reserved M7 tracks at x 16, 208, 400, 592 and 784; the free pairs between them.
HEADER = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cases ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 960 2000 ) ;
TRACKS X 80 DO 5 STEP 192 LAYER M7 ;
TRACKS X 144 DO 5 STEP 192 LAYER M7 ;
TRACKS Y 16 DO 31 STEP 64 LAYER M7 ;
VIAS 2 ;
    - via7_8_array + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ENCLOSURE 0 0 11 29  + ROWCOL 2 1  ;
    - VIA67_wide + RECT M6 ( -40 -16 ) ( 40 16 ) + RECT M7 ( -24 -27 ) ( 24 27 ) + RECT V6 ( -16 -16 ) ( 16 16 ) ;
END VIAS
"""

STRAPS_ON = """SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 32 + SHAPE STRIPE ( 336 100 ) ( 336 1900 )
      NEW M7 0 + SHAPE STRIPE ( 336 1000 ) via7_8_array ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 32 + SHAPE STRIPE ( 272 100 ) ( 272 1900 ) ;
END SPECIALNETS
"""

NET_CLEAN = """NETS 1 ;
    - n1 ( u1 A ) ( u2 Y ) + USE SIGNAL
      + ROUTED M6 ( 464 400 ) VIA67
      NEW M7 ( 464 400 ) ( * 900 )
      NEW M7 ( 528 600 ) RECT ( -16 -20 16 20 ) ;
END NETS
"""


def design(pins="PINS 0 ;\nEND PINS\n", special=STRAPS_ON, nets=NET_CLEAN, rules=""):
    return HEADER + rules + pins + special + nets + "END DESIGN\n"


CASES = [
    ("clean", design(), 0, r"every M7 shape clears"),
    ("strap off its track", design(special=STRAPS_ON.replace("( 336 100 ) ( 336 1900 )", "( 352 100 ) ( 352 1900 )")),
     1, r"strap VDD 352 32 100 1900 16 400 west"),
    ("via array off its strap", design(special=STRAPS_ON.replace("( 336 1000 ) via7_8_array", "( 352 1000 ) via7_8_array")),
     1, r"supply-via VDD 352 32 "),
    ("wire next to a reserved track", design(nets=NET_CLEAN.replace("( 464 400 ) ( * 900 )", "( 432 400 ) ( * 900 )")),
     1, r"wire n1 432 32 "),
    ("wide via landing", design(nets=NET_CLEAN.replace("VIA67", "VIA67_wide")), 1, r"via n1 464 48 373 427 24 400 east"),
    ("patch toward a reserved track", design(nets=NET_CLEAN.replace("RECT ( -16 -20 16 20 )", "RECT ( -16 -20 40 20 )")),
     1, r"patch n1 540 56 "),
    ("wrong-way wire over a reserved track",
     design(nets=NET_CLEAN.replace("NEW M7 ( 528 600 ) RECT ( -16 -20 16 20 ) ;", "NEW M7 ( 528 600 ) ( 700 * ) ;")),
     1, r"wire n1 .* -"),
    ("wide rule", design(rules="NONDEFAULTRULES 1 ;\n    - wide + LAYER M7 WIDTH 40 ;\nEND NONDEFAULTRULES\n",
                         nets=NET_CLEAN.replace("+ USE SIGNAL", "+ NONDEFAULTRULE wide + USE SIGNAL")),
     1, r"wire n1 464 40 .* 28 400 east"),
    ("pin on M7", design(pins="PINS 1 ;\n    - p1 + NET n1 + DIRECTION INPUT + USE SIGNAL\n"
                              "      + LAYER M7 ( -16 0 ) ( 16 60 ) + PLACED ( 240 0 ) N ;\nEND PINS\n"),
     1, r"pin p1 240 32 0 60 0 208 east"),
    ("unknown via", design(nets=NET_CLEAN.replace("VIA67", "VIA67_missing")), 2, r"VIA67_missing is defined neither"),
    ("no END DESIGN", design().replace("END DESIGN\n", ""), 2, r"no END DESIGN"),
    ("no NETS", design(nets=""), 2, r"no NETS section"),
    ("reserved track defined", design().replace("TRACKS X 80 DO 5 STEP 192", "TRACKS X 16 DO 5 STEP 192"), 2,
     r"not the free tracks"),
    ("reserved track off the kit's grid",
     design().replace("TRACKS X 80 DO 5", "TRACKS X 144 DO 5").replace("TRACKS X 144 DO 5 STEP 192 LAYER M7 ;\nTRACKS Y",
                                                                         "TRACKS X 208 DO 5 STEP 192 LAYER M7 ;\nTRACKS Y"),
     2, r"are not the kit's"),
]


def run(arguments):
    result = subprocess.run([sys.executable, CHECK] + arguments, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder for the DEFs and lists")
    arguments = parser.parse_args()
    os.makedirs(arguments.dir, exist_ok=True)
    passed = failed = 0

    def verdict(name, status, output, want_status, pattern):
        nonlocal passed, failed
        if status == want_status and re.search(pattern, output, re.MULTILINE):
            passed += 1
            print(f"ok: {name}")
        else:
            failed += 1
            print(f"FAILED: {name}: exit {status}, wanted {want_status} and '{pattern}'")
            print("\n".join("    " + line for line in output.splitlines()[-12:]))

    for name, text, want_status, pattern in CASES:
        path = os.path.join(arguments.dir, re.sub(r"\W+", "_", name) + ".def")
        with open(path, "w") as handle:
            handle.write(text)
        verdict(name, *run([path]), want_status, pattern)

    # The list written from a crowded DEF passes it, and fails with an entry taken out or added
    crowded = os.path.join(arguments.dir, "strap_off_its_track.def")
    listing = os.path.join(arguments.dir, "crowded.txt")
    verdict("list written", *run([crowded, "--write", listing]), 0, r"wrote 1 crowded shapes")
    verdict("list matches", *run([crowded, "--expect", listing]), 0, r"match .* exactly \(1\)")
    with open(listing) as handle:
        lines = handle.read().splitlines()
    comments = [line for line in lines if line.startswith("#")]
    entries = [line for line in lines if line and not line.startswith("#")]
    short = os.path.join(arguments.dir, "crowded_short.txt")
    with open(short, "w") as handle:
        handle.write("\n".join(comments) + "\n")
    verdict("list short of an entry", *run([crowded, "--expect", short]), 1, r"^FAIL not listed: strap VDD 352")
    extra = os.path.join(arguments.dir, "crowded_extra.txt")
    with open(extra, "w") as handle:
        handle.write("\n".join(lines + [entries[0].replace(" 352 ", " 353 ")]) + "\n")
    verdict("list with a shape not in the DEF", *run([crowded, "--expect", extra]), 1,
            r"^FAIL listed but not found: strap VDD 353")
    verdict("list on a clean DEF", *run([os.path.join(arguments.dir, "clean.def"), "--expect", listing]), 1,
            r"^FAIL listed but not found")
    verdict("missing list", *run([crowded, "--expect", os.path.join(arguments.dir, "none.txt")]), 2, r"not found")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
