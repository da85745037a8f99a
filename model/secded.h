#pragma once

#include <cstdint>

namespace shaper {

struct Codeword {
  uint64_t data = 0;
  uint8_t check = 0;
};

enum class EccResult { clean, corrected, uncorrectable };

Codeword secded_encode(uint64_t data);

// corrects a single-bit error in place; a double-bit error leaves the data as read
EccResult secded_decode(const Codeword& word, uint64_t& data);

uint8_t crc8_byte(uint8_t crc, uint8_t data);

}  // namespace shaper
