import json
import sys

TILE = 'u_tile_1_4'


def bits_of(connections, port):
    return [bit for bit in connections.get(port, []) if not isinstance(bit, str)]


def users(module, bits):
    found = set()
    for name, cell in module['cells'].items():
        for port, connected in cell['connections'].items():
            if set(bits_of(cell['connections'], port)) & set(bits):
                found.add((name, port, cell.get('port_directions', {}).get(port, '?')))
    for name, port in module['ports'].items():
        if set(bit for bit in port['bits'] if not isinstance(bit, str)) & set(bits):
            found.add(('top port', name, port['direction']))
    return found


def main():
    design = json.load(open(sys.argv[1]))['modules']
    top = design['satinwood_mimo']
    tile = top['cells'][TILE]
    tile_module = design[tile['type']]
    failures = []

    def check(name, condition, detail):
        print(f"{'PASS' if condition else 'FAIL'}  {name}: {detail}")
        if not condition:
            failures.append(name)

    # TILE VALIDS AT THE TOP
    gradient_valid = bits_of(tile['connections'], 'grd_vld')
    found = users(top, gradient_valid)
    expected = {(TILE, 'grd_vld', 'output'), ('u_gradient_tree', 'grd_vld', 'input')}
    check('grd_vld', len(gradient_valid) == 1 and found == expected, sorted(found))

    symbol_valid = bits_of(tile['connections'], 'sym_vld')
    found = users(top, symbol_valid) - {(TILE, 'sym_vld', 'output')}
    check('sym_vld', not found, f"{len(symbol_valid)} bits, read by {sorted(found)}")

    # INPUTS OF THE TILE AND THE TREE
    reset_ctrl = top['cells']['u_reset_ctrl']['connections']
    input_stage = top['cells']['u_input_stage']['connections']
    tree = top['cells']['u_gradient_tree']['connections']
    column = bits_of(reset_ctrl, 'tile_reset')[4:5]
    check('rst', bits_of(tile['connections'], 'rst') == column, 'tile_reset[4] of the reset control')
    check('win_vld', bits_of(tile['connections'], 'win_vld') == bits_of(input_stage, 'win_vld'),
          'win_vld of the input stage')
    check('core_reset', bits_of(tree, 'core_reset') == bits_of(reset_ctrl, 'core_reset')
          and bits_of(input_stage, 'core_reset') == bits_of(reset_ctrl, 'core_reset'),
          'the tree and the input stage take core_reset of the reset control')

    # VALIDS INSIDE THE TILE
    control = tile_module['cells']['u_control']['connections']
    for port, output in (('symbol_valid', 'sym_vld'), ('gradient_valid', 'grd_vld')):
        found = users(tile_module, bits_of(control, port))
        expected = {('u_control', port, 'output'), ('top port', output, 'output')}
        check(f"u_control.{port}", found == expected, sorted(found))

    print(f"JOINS {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
