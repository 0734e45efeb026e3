# GDS merge of hardened blocks

import sys

import klayout.db as db


def fail(message):
    print(f"merge_gds: error: {message}")
    sys.exit(1)


# shapes per layer and datatype, and instances by child name
def shape_key(cell, layout):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        items = sorted(str(shape) for shape in cell.shapes(index).each())
        if items:
            shapes[(info.layer, info.datatype)] = items
    insts = sorted(
        (layout.cell(inst.cell_index).name, str(inst.cell_inst.trans), inst.na, inst.nb, str(inst.a), str(inst.b))
        for inst in cell.each_inst()
    )
    return shapes, insts


def merge_block(top, path):
    block = db.Layout()
    block.read(path)
    if abs(block.dbu - top.dbu) > 1e-12:
        fail(f"{path}: database unit {block.dbu} differs from the top's {top.dbu}")
    roots = list(block.top_cells())
    if len(roots) != 1:
        fail(f"{path}: {len(roots)} top cells, expected one")
    root = roots[0]
    target = top.cell(root.name)
    if target is None:
        fail(f"{path}: the top has no cell {root.name}")
    if target.parent_cells() == 0:
        fail(f"{path}: no instance of {root.name} in the top")
    if not target.is_empty() or target.child_cells() != 0:
        fail(f"{root.name} is not empty in the top's GDS: stream it without the block")

    # The top streams the block's cell empty, and its contents come from here.
    called = set(root.called_cells())
    mapping = {}
    added = reused = 0
    renamed = []
    top_name = top.top_cell().name
    # copy the block's cells bottom up, reusing the top's equal cells
    for index in block.each_cell_bottom_up():
        if index != root.cell_index() and index not in called:
            continue
        cell = block.cell(index)
        if index == root.cell_index():
            own = target
        else:
            own = top.cell(cell.name)
            if own is not None:
                if shape_key(own, top) == shape_key(cell, block):
                    mapping[index] = own.cell_index()
                    reused += 1
                    continue
                # The top drew a cell of the same name differently (a via that the
                # power grid generated with another enclosure). The block keeps its
                # own name, so that it reads as its GDS does, and the top's cell takes
                # the top's name as a prefix.
                new_name = f"{top_name}_{cell.name}"
                if top.cell(new_name) is not None:
                    fail(f"cannot rename the top's cell {cell.name}: {new_name} exists")
                own.name = new_name
                renamed.append(f"{cell.name} -> {new_name}")
            own = top.create_cell(cell.name)
            if own.name != cell.name:
                fail(f"cell {cell.name} of {path} was renamed to {own.name}")
            added += 1
        for layer in block.layer_indexes():
            if cell.shapes(layer).is_empty():
                continue
            info = block.get_info(layer)
            own.shapes(top.layer(db.LayerInfo(info.layer, info.datatype))).insert(cell.shapes(layer))
        for inst in cell.each_inst():
            array = inst.cell_inst.dup()
            array.cell_index = mapping[array.cell_index]
            own.insert(array)
        mapping[index] = own.cell_index()

    # the block's cell must now draw what its own GDS draws
    if shape_key(target, top) != shape_key(root, block):
        fail(f"{root.name} differs from {path} after the merge")
    print(f"merge_gds: {root.name} from {path}: {added} cells added, {reused} shared cells reused unchanged, "
          f"{len(renamed)} of the top's cells renamed where the block draws another cell of that name")
    for item in renamed:
        print(f"merge_gds:   {item}")


def main(argv):
    if len(argv) < 4:
        fail("usage: merge_gds.py TOP.gds OUT.gds BLOCK.gds [BLOCK.gds ...]")
    top_path, out_path, blocks = argv[1], argv[2], argv[3:]
    top = db.Layout()
    top.read(top_path)
    for path in blocks:
        merge_block(top, path)
    orphans = [cell.name for cell in top.top_cells()]
    if len(orphans) != 1:
        fail(f"{len(orphans)} top cells after the merge: {' '.join(orphans[:10])}")
    top.write(out_path)
    print(f"merge_gds: wrote {out_path}")


if __name__ == "__main__":
    main(sys.argv)
