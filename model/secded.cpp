#include "secded.h"

#include <array>

namespace shaper {
namespace {

// codeword position of each data bit, skipping the powers of two
std::array<uint8_t, 64> make_positions() {
  std::array<uint8_t, 64> positions{};
  int bit = 0;
  for (int position = 3; bit < 64; ++position) {
    if ((position & (position - 1)) != 0) positions[bit++] = static_cast<uint8_t>(position);
  }
  return positions;
}

const std::array<uint8_t, 64> kPositions = make_positions();

// syndrome contribution of each data byte value, one table per byte lane
std::array<std::array<uint8_t, 256>, 8> make_syndromes() {
  std::array<std::array<uint8_t, 256>, 8> tables{};
  for (int lane = 0; lane < 8; ++lane) {
    for (int value = 0; value < 256; ++value) {
      uint8_t syndrome = 0;
      for (int bit = 0; bit < 8; ++bit) {
        if ((value >> bit) & 1) syndrome ^= kPositions[8 * lane + bit];
      }
      tables[lane][value] = syndrome;
    }
  }
  return tables;
}

std::array<int8_t, 128> make_data_bits() {
  std::array<int8_t, 128> bits{};
  bits.fill(-1);
  for (int bit = 0; bit < 64; ++bit) bits[kPositions[bit]] = static_cast<int8_t>(bit);
  return bits;
}

const std::array<std::array<uint8_t, 256>, 8> kSyndromes = make_syndromes();
const std::array<int8_t, 128> kDataBits = make_data_bits();

uint8_t hamming(uint64_t data) {
  uint8_t syndrome = 0;
  for (int lane = 0; lane < 8; ++lane) syndrome ^= kSyndromes[lane][(data >> (8 * lane)) & 0xFF];
  return syndrome & 0x7F;
}

int parity64(uint64_t value) { return __builtin_parityll(value); }

}  // namespace

Codeword secded_encode(uint64_t data) {
  Codeword word;
  word.data = data;
  uint8_t check = hamming(data);
  int overall = parity64(data) ^ __builtin_parity(check);
  word.check = static_cast<uint8_t>(check | (overall << 7));
  return word;
}

EccResult secded_decode(const Codeword& word, uint64_t& data) {
  data = word.data;
  uint8_t syndrome = static_cast<uint8_t>((hamming(word.data) ^ word.check) & 0x7F);
  int overall = parity64(word.data) ^ __builtin_parity(word.check);
  if (syndrome == 0 && overall == 0) return EccResult::clean;
  if (overall == 0) return EccResult::uncorrectable;
  if (syndrome == 0 || (syndrome & (syndrome - 1)) == 0) return EccResult::corrected;
  int bit = kDataBits[syndrome];
  if (bit < 0) return EccResult::uncorrectable;
  data ^= uint64_t{1} << bit;
  return EccResult::corrected;
}

uint8_t crc8_byte(uint8_t crc, uint8_t data) {
  for (int bit = 0; bit < 8; ++bit) {
    bool feedback = ((crc >> 7) ^ (data >> bit)) & 1;
    crc = static_cast<uint8_t>(crc << 1);
    if (feedback) crc ^= 0x07;
  }
  return crc;
}

}  // namespace shaper
