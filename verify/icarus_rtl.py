#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from line_anchor import locate  # noqa: E402


def secded_constants():
    positions = [p for p in range(3, 72) if p & (p - 1)]
    data_position = 0
    for d, position in enumerate(positions):
        data_position |= position << (7 * d)
    parity_mask = 0
    for j in range(7):
        for d, position in enumerate(positions):
            if position >> j & 1:
                parity_mask |= 1 << (64 * j + d)

    # data 1 must be stored with check byte 0x83
    parity = sum((parity_mask >> (64 * j) & 1) << j for j in range(7))
    overall = (bin(parity).count("1") + 1) & 1
    if parity | overall << 7 != 0x83:
        sys.exit("icarus_rtl: secded constants fail the check value")
    return data_position, parity_mask


def secded_block():
    data_position, parity_mask = secded_constants()
    return ("  localparam logic [447:0] DATA_POSITION_BITS = 448'h%x;\n"
            "  localparam logic [447:0] PARITY_MASK_BITS = 448'h%x;\n\n" % (data_position, parity_mask))


SEGMENTER_ROWS = """    logic [11:0] pair_limit_row [PORTS];
    logic [11:0] pair_count_row [PORTS];
    logic [71:0] cell_words_row [WORDS_PER_CELL];

    for (genvar f = 0; f < PORTS; f++) begin : row
      assign pair_limit_row[f] = pair_limit[i][f];
      assign pair_count_row[f] = pair_count[i][f];
    end

    for (genvar w = 0; w < WORDS_PER_CELL; w++) begin : word
      assign cell_words[i][w] = cell_words_row[w];
    end

    segmenter #(.INDEX(i)) segmenter ("""

# (file, old text, new text); a callable new text is evaluated late
REWRITES = [
    # packed array parameters and a two-index packed lvalue are not supported
    ("rtl/core/secded.sv", ("  // codeword position", "  function automatic logic [6:0] hamming_parity"),
     secded_block),
    ("rtl/core/secded.sv", "PARITY_MASK[j]", "PARITY_MASK_BITS[64*j +: 64]"),
    ("rtl/core/secded.sv", "    logic       overall;\n", "    logic       overall;\n    logic [63:0] flip;\n"),
    # a variable bit select of a struct member as lvalue is not supported
    ("rtl/core/secded.sv",
     "      result.data[d] = word[d] ^ (overall && syndrome == DATA_POSITION[d]);\n",
     "      flip[d] = overall && syndrome == DATA_POSITION_BITS[7*d +: 7];\n"
     "    result.data = word[63:0] ^ flip;\n"),
    # inside is not supported
    ("rtl/core/segmenter.sv",
     "list_state[0] inside {LIST_FREE, LIST_ASSEMBLING}",
     "(list_state[0] == LIST_FREE || list_state[0] == LIST_ASSEMBLING)"),
    ("rtl/core/segmenter.sv",
     "list_state[1] inside {LIST_FREE, LIST_ASSEMBLING}",
     "(list_state[1] == LIST_FREE || list_state[1] == LIST_ASSEMBLING)"),
    # a conditional of two enum constants is not taken as the enum type
    ("rtl/core/segmenter.sv",
     "<= cell_last ? LIST_WAITING : LIST_ASSEMBLING;",
     "<= list_state_t'(cell_last ? LIST_WAITING : LIST_ASSEMBLING);"),
    ("rtl/core/segmenter.sv",
     "<= response_accept ? LIST_FREE : LIST_RELEASING;",
     "<= list_state_t'(response_accept ? LIST_FREE : LIST_RELEASING);"),
    # a nonblocking assignment pattern to an unpacked array cannot be evaluated
    ("rtl/core/segmenter.sv",
     "list_state     <= '{LIST_FREE, LIST_FREE};",
     "list_state[0]  <= LIST_FREE;\n      list_state[1]  <= LIST_FREE;"),
    ("rtl/core/segmenter.sv",
     "list_count     <= '{5'd0, 5'd0};",
     "list_count[0]  <= 5'd0;\n      list_count[1]  <= 5'd0;"),
    ("rtl/core/segmenter.sv",
     "list_port      <= '{2'd0, 2'd0};",
     "list_port[0]   <= 2'd0;\n      list_port[1]   <= 2'd0;"),
    # a member of an array element in a continuous assignment crashes elaboration
    ("rtl/core/buffer_manager.sv",
     "assign freed_header = stored_header_t'(decoded[0].data);",
     "secded_result_t decoded_header;\n  assign decoded_header = decoded[0];\n"
     "  assign freed_header = stored_header_t'(decoded_header.data);"),
    ("rtl/core/cell_reader.sv",
     "assign read_index   = queue[0].cell_index;",
     "pick_t queue_head;\n  assign queue_head = queue[0];\n  assign read_index = queue_head.cell_index;"),
    ("rtl/core/buffer_manager.sv",
     "      decoded[b]    = secded_decode(bank_rdata[b]);\n"
     "      read_words[b] = decoded[b].data;\n"
     "      read_error    = read_error || decoded[b].uncorrectable;\n",
     "      word_result   = secded_decode(bank_rdata[b]);\n"
     "      decoded[b]    = word_result;\n"
     "      read_words[b] = word_result.data;\n"
     "      read_error    = read_error || word_result.uncorrectable;\n"
     "      word_corrected[b] = word_result.corrected;\n"
     "      word_uncorrectable[b] = word_result.uncorrectable;\n"),
    ("rtl/core/buffer_manager.sv",
     "  always_comb begin\n    read_error = 1'b0;\n",
     "  logic [WORDS_PER_CELL-1:0] word_corrected;\n"
     "  logic [WORDS_PER_CELL-1:0] word_uncorrectable;\n\n"
     "  always_comb begin\n    secded_result_t word_result;\n    read_error = 1'b0;\n"),
    ("rtl/core/buffer_manager.sv", "read_pending && decoded[b].corrected;", "read_pending && word_corrected[b];"),
    ("rtl/core/buffer_manager.sv", "read_pending && decoded[b].uncorrectable;",
     "read_pending && word_uncorrectable[b];"),
    ("rtl/core/cell_reader.sv",
     "sequence_number <= queue[0].sequence_number;",
     "sequence_number <= queue_head.sequence_number;"),
    ("rtl/core/cell_reader.sv",
     "epoch           <= queue[0].epoch;",
     "epoch           <= queue_head.epoch;"),
    # unpacked array slices cannot be connected to ports
    ("rtl/core/shaper_core.sv", "    segmenter #(.INDEX(i)) segmenter (", SEGMENTER_ROWS),
    ("rtl/core/shaper_core.sv", "(pair_limit[i]),", "(pair_limit_row),"),
    ("rtl/core/shaper_core.sv", "(pair_count[i]),", "(pair_count_row),"),
    ("rtl/core/shaper_core.sv", "(cell_words[i]),", "(cell_words_row),"),
]


# Every rewrite must match exactly once, so that a change in the RTL stops the
# run rather than leaving a construct that Icarus would reject or misread.
def apply(text, old, new, name):
    if isinstance(old, tuple):
        start = text.find(old[0])
        end = text.find(old[1], start + 1)
        if start < 0 or end < 0 or text.count(old[0]) != 1:
            sys.exit("icarus_rtl: %s: block '%s' not found once" % (name, old[0].strip()))
        return text[:start] + (new() if callable(new) else new) + text[end:]
    if text.count(old) != 1:
        sys.exit("icarus_rtl: %s: '%s' found %d times, expected once" % (name, old.strip(), text.count(old)))
    return text.replace(old, new() if callable(new) else new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--drop-line", action="append", nargs=4, default=[],
                        metavar=("FILE", "ANCHOR", "OFFSET", "TEXT"),
                        help="delete the line OFFSET lines after the one line that reads ANCHOR, which must read TEXT")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    used = set()
    drops = args.drop_line
    for name in args.files:
        with open(name) as source:
            text = source.read()
        # found in the design file, before any rewrite
        for path, anchor, offset, line in drops:
            if os.path.normpath(name).endswith(path):
                lines = text.split("\n")
                try:
                    index = locate(lines, anchor, int(offset), line)
                except ValueError as problem:
                    sys.exit("icarus_rtl: %s: %s" % (name, problem))
                del lines[index]
                text = "\n".join(lines)
                used.add(("drop", path))
        for index, (path, old, new) in enumerate(REWRITES):
            if os.path.normpath(name).endswith(path):
                text = apply(text, old, new, name)
                used.add(index)
        target = os.path.join(args.out, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as copy:
            copy.write(text)

    missing = [REWRITES[n][0] for n in range(len(REWRITES)) if n not in used]
    missing += [path for path, _, _, _ in drops if ("drop", path) not in used]
    if missing:
        sys.exit("icarus_rtl: no source given for %s" % ", ".join(sorted(set(missing))))


if __name__ == "__main__":
    main()
