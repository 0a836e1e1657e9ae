"""Stream out a level's layout with KLayout."""

import importlib.util
import os
import sys

import klayout.db

# The register files ship no layout, so their cells stay empty abstracts.
ALLOW_EMPTY = "fake.*"


def kit_module(flow_home, name):
    spec = importlib.util.spec_from_file_location(name, os.path.join(flow_home, "util", name + ".py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def main():
    level = sys.argv[1]
    build_dir = os.path.join(os.environ.get("BUILD_ROOT", "build"), level)
    flow_home = os.environ["FLOW_HOME"]
    def_file = os.path.join(build_dir, "final.def")
    out_file = os.path.join(build_dir, "final.gds")

    # Read the views that the final step listed
    lefs, streams = [], []
    with open(os.path.join(build_dir, "final.stream")) as manifest:
        for line in manifest:
            kind, path = line.split()
            (lefs if kind == "lef" else streams).append(path)
    missing = [path for path in streams if not os.path.exists(path)]
    if missing:
        print("[ERROR] missing layout " + " ".join(missing))
        return 1
    print(f"Streaming {def_file} with {len(lefs)} LEF files and {len(streams)} layouts")

    # Write a technology file whose LEF paths count from the DEF's folder
    # KLayout resolves them there, and a path that does not resolve loses the vias with a warning only.
    tech_file = os.path.join(build_dir, "final.lyt")
    kit_module(flow_home, "generate_klayout_tech").generate_klayout_tech(
        template_lyt=os.path.join(flow_home, "platforms", "asap7", "KLayout", "asap7.lyt"),
        output_lyt=tech_file,
        lef_files=lefs,
        reference_dir=build_dir,
        map_files=[],
        use_relative_paths=True,
    )

    # Merge the cells' layouts into the routed DEF
    errors = kit_module(flow_home, "def2stream").merge_gds(
        pya_mod=klayout.db,
        tech_file=tech_file,
        layer_map="",
        in_def=def_file,
        design_name=level,
        in_files=" ".join(streams),
        seal_file="",
        out_file=out_file,
        allow_empty=ALLOW_EMPTY,
    )
    if errors:
        print(f"[ERROR] {errors} errors in the stream of {level}")
        return 1

    # Count what the stream holds
    layout = klayout.db.Layout()
    layout.read(out_file)
    top = layout.top_cell()
    print(f"Wrote {out_file}: top cell {top.name}, {layout.cells()} cells, "
          f"{top.dbbox().width():.2f} x {top.dbbox().height():.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
