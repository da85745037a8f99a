#pragma once

#include <cstddef>
#include <cstdint>
#include <vector>

namespace tb {

constexpr uint8_t kK28_5 = 0xBC;
constexpr uint8_t kK28_0 = 0x1C;

// 10-bit code groups hold bit a in bit 9, so the MSB is sent first
struct Symbol {
  uint8_t value = 0;
  bool control = false;
};

class Encoder8b10b {
 public:
  uint16_t encode(uint8_t value, bool control);
  int disparity() const { return disparity_; }

 private:
  int disparity_ = -1;
};

enum class DecodeStatus { kOk, kCodeError, kDisparityError };

class Decoder8b10b {
 public:
  DecodeStatus decode(uint16_t code, Symbol& symbol);
  void reset() { disparity_ = -1; }
  void set(int disparity) { disparity_ = disparity; }

 private:
  int disparity_ = -1;
};

bool is_comma(uint16_t code);

// Returns the bit index of the first whole symbol ahead of the comma at comma_start
// that is not K28.0, or -1 when all of them are idles. Bits are in the order received.
long first_non_idle(const std::vector<uint8_t>& bits, size_t comma_start);

uint8_t crc8_byte(uint8_t crc, uint8_t data);
uint8_t crc8(const uint8_t* data, int length);
uint32_t crc32(const uint8_t* data, int length);

}  // namespace tb
