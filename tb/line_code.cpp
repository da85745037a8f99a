#include "line_code.h"

#include <array>

namespace tb {
namespace {

// abcdei for a running disparity of -1, the +1 form is the complement where it differs
constexpr std::array<uint8_t, 32> kSixMinus = {
    0b100111, 0b011101, 0b101101, 0b110001, 0b110101, 0b101001, 0b011001, 0b111000,
    0b111001, 0b100101, 0b010101, 0b110100, 0b001101, 0b101100, 0b011100, 0b010111,
    0b011011, 0b100011, 0b010011, 0b110010, 0b001011, 0b101010, 0b011010, 0b111010,
    0b110011, 0b100110, 0b010110, 0b110110, 0b001110, 0b101110, 0b011110, 0b101011};

// fghj for data, index 8 is the alternate D.x.A7
constexpr std::array<uint8_t, 9> kFourMinus = {0b1011, 0b1001, 0b0101, 0b1100, 0b1101,
                                               0b1010, 0b0110, 0b1110, 0b0111};
constexpr std::array<uint8_t, 8> kFourControlMinus = {0b1011, 0b0110, 0b1010, 0b1100,
                                                      0b1101, 0b0101, 0b1001, 0b0111};

int ones(uint16_t value) { return __builtin_popcount(value); }

uint8_t six_bits(int x, int disparity, bool control) {
  uint8_t code = control && x == 28 ? 0b001111 : kSixMinus[x];
  bool balanced = ones(code) == 3;
  if (disparity > 0 && (!balanced || code == 0b111000)) code = ~code & 0x3F;
  return code;
}

uint8_t four_bits(int x, int y, int disparity, bool control) {
  uint8_t code;
  if (control) {
    code = kFourControlMinus[y];
  } else if (y == 7 && ((disparity < 0 && (x == 17 || x == 18 || x == 20)) ||
                        (disparity > 0 && (x == 11 || x == 13 || x == 14)))) {
    code = kFourMinus[8];
  } else {
    code = kFourMinus[y];
  }
  bool balanced = ones(code) == 2;
  if (disparity > 0 && (control || !balanced || code == 0b1100)) code = ~code & 0xF;
  return code;
}

int after_block(uint16_t code, int width, int disparity) {
  int count = ones(code);
  if (count * 2 > width) return 1;
  if (count * 2 < width) return -1;
  return disparity;
}

struct Entry {
  bool valid = false;
  uint8_t value = 0;
  bool control = false;
  int disparity_out = -1;
};

struct Table {
  std::array<std::array<Entry, 1024>, 2> by_disparity{};

  Table() {
    auto add = [this](int value, bool control) {
      for (int start : {-1, 1}) {
        int disparity = start;
        int x = value & 0x1F;
        int y = value >> 5;
        uint8_t six = six_bits(x, disparity, control);
        disparity = after_block(six, 6, disparity);
        uint8_t four = four_bits(x, y, disparity, control);
        disparity = after_block(four, 4, disparity);
        uint16_t code = uint16_t(six << 4 | four);
        Entry& entry = by_disparity[start > 0][code];
        entry = {true, uint8_t(value), control, disparity};
      }
    };
    for (int value = 0; value < 256; ++value) add(value, false);
    for (int value : {0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE})
      add(value, true);
  }
};

const Table& table() {
  static const Table instance;
  return instance;
}

}  // namespace

uint16_t Encoder8b10b::encode(uint8_t value, bool control) {
  int x = value & 0x1F;
  int y = value >> 5;
  uint8_t six = six_bits(x, disparity_, control);
  disparity_ = after_block(six, 6, disparity_);
  uint8_t four = four_bits(x, y, disparity_, control);
  disparity_ = after_block(four, 4, disparity_);
  return uint16_t(six << 4 | four);
}

DecodeStatus Decoder8b10b::decode(uint16_t code, Symbol& symbol) {
  const Table& codes = table();
  const Entry& expected = codes.by_disparity[disparity_ > 0][code & 0x3FF];
  if (expected.valid) {
    symbol = {expected.value, expected.control};
    disparity_ = expected.disparity_out;
    return DecodeStatus::kOk;
  }
  const Entry& other = codes.by_disparity[disparity_ < 0][code & 0x3FF];
  if (other.valid) {
    symbol = {other.value, other.control};
    disparity_ = other.disparity_out;
    return DecodeStatus::kDisparityError;
  }
  int count = ones(code & 0x3FF);
  if (count > 5) disparity_ = 1;
  if (count < 5) disparity_ = -1;
  return DecodeStatus::kCodeError;
}

bool is_comma(uint16_t code) {
  code &= 0x3FF;
  return code == 0b0011111010 || code == 0b1100000101;
}

long first_non_idle(const std::vector<uint8_t>& bits, size_t comma_start) {
  if (comma_start > bits.size()) return 0;
  for (size_t start = comma_start % 10; start + 10 <= comma_start; start += 10) {
    uint16_t code = 0;
    for (size_t i = start; i < start + 10; ++i) code = uint16_t(code << 1 | (bits[i] & 1));
    if (code != 0b0011110100 && code != 0b1100001011) return long(start);
  }
  return -1;
}

uint8_t crc8_byte(uint8_t crc, uint8_t data) {
  for (int bit = 0; bit < 8; ++bit) {
    bool feedback = ((crc >> 7) ^ (data >> bit)) & 1;
    crc = uint8_t(crc << 1);
    if (feedback) crc ^= 0x07;
  }
  return crc;
}

uint8_t crc8(const uint8_t* data, int length) {
  uint8_t crc = 0;
  for (int i = 0; i < length; ++i) crc = crc8_byte(crc, data[i]);
  return crc;
}

uint32_t crc32(const uint8_t* data, int length) {
  uint32_t crc = 0xFFFFFFFF;
  for (int i = 0; i < length; ++i) {
    crc ^= data[i];
    for (int bit = 0; bit < 8; ++bit) crc = (crc >> 1) ^ (0xEDB88320 & -(crc & 1));
  }
  return ~crc;
}

}  // namespace tb
