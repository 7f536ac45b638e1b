#!/usr/bin/env python3
import argparse
import re
import sys

# zeros, a single one, zeros, alternating ones and zeros, ones
MARKER = 16
PATTERN = [0] * MARKER + [1] + [0] * 16 + [1, 0] * 16 + [1] * 16 + [0] * 4


def read_ports(netlist, top):
    text = open(netlist).read()
    module = re.search(r'^module\s+' + re.escape(top) + r'\b(.*?)^endmodule', text, re.S | re.M)
    if not module:
        sys.exit(f'{netlist}: no module {top}')
    ports = []
    for match in re.finditer(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;', module.group(1), re.M):
        direction, high, low, name = match.groups()
        width = abs(int(high) - int(low)) + 1 if high else 1
        ports.append((direction, name, width))
    return ports


def read_chains(argument):
    path, _, offset = argument.partition(':')
    offset = int(offset or 0)
    chains = {}
    for line in open(path):
        fields = line.split()
        if fields and fields[0].isdigit():
            chains[offset + int(fields[0])] = int(fields[2])
    if not chains:
        sys.exit(f'{path}: no chains')
    return chains


def testbench(top, ports, clocks, chains):
    widths = {name: width for _, name, width in ports}
    for name in ['scan_en', 'scan_in', 'scan_out'] + clocks:
        if name not in widths:
            sys.exit(f'{top} has no port {name}')
    scan_width = widths['scan_in']
    order = sorted(chains)
    if order != list(range(scan_width)):
        sys.exit(f'the chains {order} do not cover scan_in[{scan_width - 1}:0] once each')
    shifts = max(chains.values()) + len(PATTERN)
    pattern = ''.join(str(bit) for bit in reversed(PATTERN))

    connections = []
    for direction, name, width in ports:
        if name in clocks:
            value = 'shift_clock'
        elif name == 'scan_en':
            value = "1'b1"
        elif name in ('scan_in', 'scan_out'):
            value = name
        elif direction == 'input':
            value = "'0"
        else:
            value = ''
        connections.append(f'    .{name} ({value})')
    connections = ',\n'.join(connections)

    return f"""`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int PERIOD = 8;
  localparam int CHAINS = {len(order)};
  localparam int PORT [CHAINS] = '{{{', '.join(str(chain) for chain in order)}}};
  localparam int LENGTH [CHAINS] = '{{{', '.join(str(chains[chain]) for chain in order)}}};
  localparam int PATTERN_BITS = {len(PATTERN)};
  localparam logic [PATTERN_BITS-1:0] PATTERN = {len(PATTERN)}'b{pattern};
  localparam int MARKER = {MARKER};
  localparam int SHIFTS = {shifts};

  logic shift_clock = 1'b0;
  logic [{scan_width - 1}:0] scan_in = '0;
  wire [{scan_width - 1}:0] scan_out;
  logic seen [CHAINS][SHIFTS+1];
  int errors [CHAINS];

  {top} dut (
{connections}
  );

  function automatic logic pattern_bit(int index);
    return index >= 0 && index < PATTERN_BITS ? PATTERN[index] : 1'b0;
  endfunction

  // An SDFH flop has QN alone, so a chain of odd length gives the complement.
  function automatic logic expected(int chain, int shift);
    return pattern_bit(shift - LENGTH[chain]) ^ LENGTH[chain][0];
  endfunction

  // The marker is the first bit that differs from both neighbours once the
  // chain shows known values, so it gives the length that the chain has.
  function automatic int measured(int chain);
    for (int shift = 1; shift < SHIFTS; shift++) begin
      if (!$isunknown({{seen[chain][shift-1], seen[chain][shift], seen[chain][shift+1]}})
          && seen[chain][shift] != seen[chain][shift-1] && seen[chain][shift] != seen[chain][shift+1]) begin
        return shift - MARKER;
      end
    end
    return -1;
  endfunction

  initial begin
    for (int shift = 0; shift <= SHIFTS; shift++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][shift] = scan_out[PORT[chain]];
        if (shift >= LENGTH[chain] && seen[chain][shift] !== expected(chain, shift)) begin
          if (errors[chain] < 3) begin
            $display("chain %0d: shift %0d gives %b, expected %b", PORT[chain], shift, seen[chain][shift], expected(chain, shift));
          end
          errors[chain]++;
        end
        scan_in[PORT[chain]] = pattern_bit(shift);
      end
      if (shift == SHIFTS) begin
        break;
      end
      #(PERIOD / 4);
      shift_clock = 1'b1;
      #(PERIOD / 2);
      shift_clock = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("chain %0d: %0d flops, %0d bits checked, pass", PORT[chain], LENGTH[chain], SHIFTS + 1 - LENGTH[chain]);
      end else if (measured(chain) < 0) begin
        $error("chain %0d: %0d of %0d bits wrong, no marker came out in %0d shifts, so the chain is broken or far too long",
               PORT[chain], errors[chain], SHIFTS + 1 - LENGTH[chain], SHIFTS);
      end else begin
        $error("chain %0d: %0d of %0d bits wrong, %0d flops expected, the marker came out after %0d",
               PORT[chain], errors[chain], SHIFTS + 1 - LENGTH[chain], LENGTH[chain], measured(chain));
      end
    end
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--clock', action='append', required=True)
    parser.add_argument('--chains', action='append', required=True, help='chain report, with :OFFSET for a block')
    parser.add_argument('-o', '--output', required=True)
    arguments = parser.parse_args()

    chains = {}
    for argument in arguments.chains:
        for chain, length in read_chains(argument).items():
            if chain in chains:
                sys.exit(f'chain {chain} is given twice')
            chains[chain] = length
    ports = read_ports(arguments.netlist, arguments.top)
    with open(arguments.output, 'w') as stream:
        stream.write(testbench(arguments.top, ports, arguments.clock, chains))


if __name__ == '__main__':
    main()
