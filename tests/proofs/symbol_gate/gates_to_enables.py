import re
import sys


def read_cells(lines):
    cells = []
    index = 0
    while index < len(lines):
        match = re.match(r'\s*cell (\S+) (\S+)$', lines[index])
        if match:
            end = index
            while lines[end].strip() != 'end':
                end += 1
            connections = {}
            for line in lines[index + 1:end]:
                found = re.match(r'\s*connect \\(\S+) (.+)$', line)
                if found:
                    connections[found.group(1)] = found.group(2)
            cells.append({'type': match.group(1), 'start': index, 'end': end, 'connect': connections})
            index = end
        index += 1
    return cells


def main(source, target):
    lines = open(source).read().split('\n')
    cells = read_cells(lines)

    # LATCHES OF THE CLOCK GATES
    latches = {}
    for cell in cells:
        if cell['type'] == '$dlatch' and cell['connect']['Q'].endswith('.u_icg.enable_latched'):
            latches[cell['connect']['Q']] = cell

    # GATED CLOCKS
    gated = {}
    for cell in cells:
        if cell['type'] == '$and' and cell['connect']['B'] in latches:
            latch = latches[cell['connect']['B']]
            if cell['connect']['A'] != latch['connect']['EN']:
                sys.exit('clock gate %s: the AND does not take the latch clock' % cell['connect']['B'])
            gated[cell['connect']['Y']] = (cell['connect']['A'], latch['connect']['D'])

    # REGISTERS
    converted = 0
    edits = {}
    for cell in cells:
        if cell['type'] != '$dff' or cell['connect']['CLK'] not in gated:
            continue
        clock, enable = gated[cell['connect']['CLK']]
        body = []
        for line in lines[cell['start']:cell['end']]:
            if re.match(r'\s*cell \$dff ', line):
                line = line.replace('cell $dff ', 'cell $dffe ')
            elif re.match(r'\s*connect \\CLK ', line):
                indent = line[:len(line) - len(line.lstrip())]
                body.append(indent + 'connect \\CLK ' + clock)
                line = indent + 'connect \\EN ' + enable
            elif re.match(r'\s*parameter \\CLK_POLARITY ', line):
                body.append(line)
                line = line.replace('CLK_POLARITY', 'EN_POLARITY')
            body.append(line)
        edits[cell['start']] = (cell['end'], body)
        converted += 1

    # EVERY GATED CLOCK MUST BE GONE
    output = []
    index = 0
    while index < len(lines):
        if index in edits:
            end, body = edits[index]
            output.extend(body)
            index = end
            continue
        output.append(lines[index])
        index += 1
    for cell in read_cells(output):
        if cell['connect'].get('CLK') in gated:
            sys.exit('a register still takes a gated clock')
    open(target, 'w').write('\n'.join(output))
    print('gated registers turned into enabled registers: %d of %d gates' % (converted, len(gated)))


main(sys.argv[1], sys.argv[2])
