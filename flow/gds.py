"""Stream the routed DEF to GDS with the platform's cell layouts, and check that its vias came along."""

import argparse
import os
import re
import sys

import klayout.db as pya

sys.path.insert(0, os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "util"))
import def2stream  # noqa: E402
import generate_klayout_tech  # noqa: E402


def via_layers(lef_files, def_text):
    """Cut layers of each via that LEF or DEF defines, by via name."""
    layers = {}
    for path in lef_files:
        with open(path) as lef:
            name = None
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA":
                    name = words[1]
                    layers[name] = set()
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
                elif name and len(words) >= 2 and words[0] == "LAYER" and re.fullmatch(r"V\d", words[1]):
                    layers[name].add(words[1])
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            words = statement.split()
            if len(words) >= 2 and words[0] == "-":
                layers[words[1]] = {word for word in words if re.fullmatch(r"V\d", word)}
    return layers


def signal_vias(def_text, layers):
    """Vias placed on signal nets, by cut layer."""
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", def_text, re.M | re.S)
    if not section:
        return None
    counts = {}
    for word in section.group(1).split():
        for layer in layers.get(word, ()):
            counts[layer] = counts.get(layer, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--template", required=True, help="the platform's KLayout technology")
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--cells", required=True, help="the platform's cell GDS files")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="the technology file to write for this stream")
    parser.add_argument("--layers-from", help="folder that its LEF paths count from; the DEF's by default")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # KLayout resolves the technology's LEF paths from the DEF's folder.
    lef_files = args.lefs.split()
    generate_klayout_tech.generate_klayout_tech(
        template_lyt=args.template,
        output_lyt=args.layers,
        lef_files=lef_files,
        reference_dir=args.layers_from or os.path.dirname(os.path.abspath(args.def_file)),
        map_files=[],
        use_relative_paths=True,
    )

    errors = def2stream.merge_gds(
        pya_mod=pya,
        tech_file=args.layers,
        layer_map="",
        in_def=args.def_file,
        design_name=args.top,
        in_files=args.cells,
        seal_file="",
        out_file=args.out,
        allow_empty=os.environ.get("GDS_ALLOW_EMPTY", ""),
    )
    failed = False
    if errors:
        print(f"gds: FAIL merge: {errors} errors")
        failed = True

    # Vias
    # A stream whose LEF paths don't resolve drops every LEF via with only a
    # warning. Each via on a signal net in the DEF must give at least one cut
    # in the GDS on its layer, and the supply vias come on top.
    with open(args.def_file) as def_stream:
        def_text = def_stream.read()
    expected = signal_vias(def_text, via_layers(lef_files, def_text))
    with open(args.layers) as layer_file:
        gds_layers = dict(
            (name, (int(number), int(datatype)))
            for name, number, datatype in re.findall(r"'(V\d) : (\d+)/(\d+)'", layer_file.read())
        )
    if not expected:
        print("gds: FAIL vias: no via on a signal net in the DEF")
        failed = True
    else:
        layout = pya.Layout()
        layout.read(args.out)
        top = layout.cell(args.top)
        for layer in sorted(expected):
            if layer not in gds_layers:
                print(f"gds: FAIL vias: {layer} is not in the layer map")
                failed = True
                continue
            index = layout.find_layer(*gds_layers[layer])
            cuts = 0 if index is None else pya.Region(top.begin_shapes_rec(index)).count()
            verdict = "ok" if cuts >= expected[layer] else "FAIL vias"
            print(f"gds: {verdict} {layer}: {cuts} cuts in the GDS for {expected[layer]} signal vias in the DEF")
            failed = failed or cuts < expected[layer]

    print(f"gds: {'FAIL' if failed else 'pass'} {args.out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
