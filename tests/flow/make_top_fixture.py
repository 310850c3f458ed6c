#!/usr/bin/env python3
"""Small array top for the keep-out check."""
import argparse
import pathlib

UNITS = 1000
ENCODER = (61.992, 150.120)
WRITER = (129.114, 96.390)
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# Outlines of the top
# The quarter floorplan has the keep-out on the die's north-east quarter.
# The old one took it from the stream writer's west edge and the north
# encoders' south edge, so that encoder 1 and the spine reached into the
# quarter.
FLOORPLANS = {
    "quarter": {"die": (307.584, 341.280), "keepout": (153.792, 170.640),
                "encoders": [(3.456, 185.760, "N"), (91.584, 185.760, "FN"), (107.136, 4.320, "S"), (3.456, 4.320, "FS")],
                "writer": (174.528, 4.320), "cell": (150.0, 160.0), "strap": 152.0, "row": 160.0},
    "old": {"die": (292.032, 341.280), "keepout": (158.976, 185.760),
            "encoders": [(3.456, 185.760, "N"), (91.584, 185.760, "FN"), (91.584, 4.320, "S"), (3.456, 4.320, "FS")],
            "writer": (158.976, 4.320), "cell": (150.0, 180.0), "strap": 150.0, "row": 175.0},
}


def dbu(value):
    return int(round(value * UNITS))


def write(folder, name):
    plan = FLOORPLANS[name]
    print("make_top_fixture: %s floorplan in %s" % (name, folder))
    folder.mkdir(parents=True, exist_ok=True)
    width, height = plan["die"]
    keep_x, keep_y = plan["keepout"]
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN cabac_array ;",
             "UNITS DISTANCE MICRONS %d ;" % UNITS,
             "DIEAREA ( 0 0 ) ( %d %d ) ;" % (dbu(width), dbu(height)),
             "ROW ROW_0 asap7sc7p5t %d %d N DO %d BY 1 STEP 54 0 ;" % (dbu(1.08), dbu(plan["row"]), int((keep_x - 2.0) / 0.054))]

    # Place the partitions and one top cell
    components = ["- u_row_encoder_%d row_encoder + FIXED ( %d %d ) %s ;" % (k, dbu(x), dbu(y), orient)
                  for k, (x, y, orient) in enumerate(plan["encoders"])]
    components.append("- u_stream_writer stream_writer + FIXED ( %d %d ) N ;" % tuple(dbu(v) for v in plan["writer"]))
    components.append("- buf_0 BUFx2_ASAP7_75t_L + PLACED ( %d %d ) N ;" % tuple(dbu(v) for v in plan["cell"]))
    lines += ["COMPONENTS %d ;" % len(components)] + components + ["END COMPONENTS"]

    # Block the keep-out on every layer and for placement
    box = "RECT ( %d %d ) ( %d %d )" % (dbu(keep_x), dbu(keep_y), dbu(width), dbu(height))
    blockages = ["- LAYER %s %s ;" % (layer, box) for layer in LAYERS] + ["- PLACEMENT %s ;" % box]
    lines += ["BLOCKAGES %d ;" % len(blockages)] + blockages + ["END BLOCKAGES"]

    # Run one M9 strap up the west half
    strap = dbu(plan["strap"])
    lines += ["SPECIALNETS 1 ;", "- VDD ( * VDD ) + USE POWER",
              "  + ROUTED M9 1600 + SHAPE STRIPE ( %d %d ) ( %d %d ) ;" % (strap, dbu(1.0), strap, dbu(height - 1.0)),
              "END SPECIALNETS", "END DESIGN", ""]
    (folder / "fixture.def").write_text("\n".join(lines))
    lef = ["VERSION 5.8 ;",
           "MACRO row_encoder", "  CLASS BLOCK ;", "  SIZE %.3f BY %.3f ;" % ENCODER, "END row_encoder",
           "MACRO stream_writer", "  CLASS BLOCK ;", "  SIZE %.3f BY %.3f ;" % WRITER, "END stream_writer",
           "END LIBRARY", ""]
    (folder / "partitions.lef").write_text("\n".join(lef))
    (folder / "settings.tcl").write_text("# Array top settings of the fixture\nset max_signal_layer M7\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--floorplan", choices=sorted(FLOORPLANS), default="quarter")
    args = parser.parse_args()
    write(pathlib.Path(args.folder), args.floorplan)


if __name__ == "__main__":
    main()
