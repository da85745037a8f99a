#include <cstdio>
#include <cstring>
#include <initializer_list>
#include <string>
#include <vector>

#include "line_code.h"

using namespace tb;

namespace {

int failures = 0;

void check(bool condition, const std::string& what) {
  std::printf("%s %s\n", condition ? "ok  " : "FAIL", what.c_str());
  if (!condition) ++failures;
}

}  // namespace

int main() {
  // known code groups
  Encoder8b10b encoder;
  check(encoder.encode(kK28_5, true) == 0b0011111010, "K28.5 from negative disparity is 001111 1010");
  check(encoder.encode(kK28_5, true) == 0b1100000101, "K28.5 from positive disparity is 110000 0101");
  Encoder8b10b idle;
  check(idle.encode(kK28_0, true) == 0b0011110100, "K28.0 from negative disparity is 001111 0100");
  Encoder8b10b data;
  check(data.encode(0xB5, false) == 0b1010101010, "D21.5 is 101010 1010");
  check(data.encode(0x00, false) == 0b1001110100, "D0.0 from negative disparity is 100111 0100");

  // round trip of every symbol with a running disparity
  Encoder8b10b sender;
  Decoder8b10b receiver;
  bool round_trip = true;
  for (int pass = 0; pass < 3; ++pass) {
    for (int value = 0; value < 256; ++value) {
      uint16_t code = sender.encode(uint8_t(value), false);
      int ones = __builtin_popcount(code);
      Symbol symbol;
      if (receiver.decode(code, symbol) != DecodeStatus::kOk || symbol.value != value || symbol.control ||
          ones < 4 || ones > 6)
        round_trip = false;
    }
    for (int value : {0x1C, 0xBC, 0x3C, 0x7C, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE}) {
      Symbol symbol;
      if (receiver.decode(sender.encode(uint8_t(value), true), symbol) != DecodeStatus::kOk ||
          symbol.value != value || !symbol.control)
        round_trip = false;
    }
  }
  check(round_trip, "every data and control symbol decodes to itself with legal disparity");

  // bad inputs must be caught
  Decoder8b10b bad;
  Symbol symbol;
  check(bad.decode(0b0000000000, symbol) == DecodeStatus::kCodeError, "all zeros is a code error");
  check(bad.decode(0b1111100000, symbol) == DecodeStatus::kCodeError, "11111 00000 is a code error");
  Decoder8b10b wrong;
  check(wrong.decode(0b1100000101, symbol) == DecodeStatus::kDisparityError,
        "K28.5 of positive form after reset is a disparity error");
  Decoder8b10b repeated;
  repeated.decode(0b0011111010, symbol);
  check(repeated.decode(0b0011111010, symbol) == DecodeStatus::kDisparityError,
        "the same K28.5 twice in a row is a disparity error");
  check(is_comma(0b0011111010) && is_comma(0b1100000101) && !is_comma(0b0011110100),
        "only K28.5 is taken as a comma");

  // a lane that restarts must send only idles ahead of its first comma
  auto stream = [](std::initializer_list<uint16_t> codes, int lead) {
    std::vector<uint8_t> bits(size_t(lead), 1);
    for (uint16_t code : codes)
      for (int bit = 9; bit >= 0; --bit) bits.push_back(code >> bit & 1);
    return bits;
  };
  std::vector<uint8_t> idles = stream({0b0011110100, 0b1100001011, 0b0011110100, 0b0011111010}, 7);
  check(first_non_idle(idles, idles.size() - 10) == -1, "idles of both forms ahead of a comma pass");
  Encoder8b10b cut;
  std::vector<uint8_t> mid_cell = stream({0b0011110100, cut.encode(0x42, false), cut.encode(0x17, false),
                                          0b0011110100, 0b0011111010}, 3);
  check(first_non_idle(mid_cell, mid_cell.size() - 10) == 13,
        "data symbols of a cut cell ahead of the first comma are found");

  // check values from the interface specification
  const uint8_t counting[7] = {1, 2, 3, 4, 5, 6, 7};
  check(crc8(counting, 7) == 0x7E, "CRC-8 of bytes 0x01 to 0x07 is 0x7E");
  uint64_t header = 0x8D000012348FD585ull;
  uint8_t bytes[8];
  for (int i = 0; i < 8; ++i) bytes[i] = uint8_t(header >> (8 * i));
  check(crc8(bytes, 7) == bytes[7], "example link header carries a good check byte");
  check((header & 0x7F) == 5 && (header >> 7 & 7) == 3 && (header >> 10 & 3) == 1 && (header >> 12 & 1) &&
            (header >> 14 & 0x3F) == 63 && (header >> 22 & 3) == 2 && (header >> 24 & 0xFFFF) == 0x1234,
        "example link header fields decode as documented");
  bytes[2] ^= 0x10;
  check(crc8(bytes, 7) != bytes[7], "a flipped header bit fails the check");
  const uint8_t message[5] = {3, 0x02, 0x01, 0xFF, 0x00};
  check(crc8(message, 5) == 0x18, "credit message example has CRC 0x18");
  const char* text = "123456789";
  check(crc32(reinterpret_cast<const uint8_t*>(text), 9) == 0xCBF43926, "Ethernet CRC-32 check value");

  std::printf("%d failures\n", failures);
  return failures ? 1 : 0;
}
