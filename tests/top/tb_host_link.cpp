// ============================================================================
// tb_host_link.cpp  Pipe link to the host package, profile window decoding
// ============================================================================

#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <vector>

extern "C" {
int tb_add_profile_words(const unsigned* words, int count);
void tb_bank_loaded(int bank, int id);
void tb_switch_started(int start, int bank, long long time_ps);
void tb_keep_switch_started(int start, int bank, long long time_ps);
}

namespace {

// ============================================================================
// Constants
// ============================================================================

constexpr int      kProfileWords = 512;
constexpr int      kLosFirst     = 0x100;
constexpr uint32_t kLosMask      = 0x3FFFF;
constexpr uint16_t kWindow       = 0x1000;
constexpr uint16_t kControl      = 0x0001;
constexpr uint32_t kSwitch       = 1u << 0;
constexpr uint32_t kKeep         = 1u << 3;
constexpr uint32_t kCancel       = 1u << 4;

constexpr uint8_t  kOpNop        = 0x00;
constexpr uint8_t  kOpWrite      = 0xA1;
constexpr uint8_t  kOpRead       = 0xA2;
constexpr uint8_t  kOpBurst      = 0xA3;

enum Kind {
  kClosed = 0, kSend = 1, kReceive = 2, kWait = 3, kFinish = 4, kTimeout = 5, kPattern = 6, kErrors = 7, kCount = 8
};
enum Reply { kDone = 0, kData = 1, kShort = 2 };

using Bank = std::array<uint32_t, kProfileWords>;

// ============================================================================
// Command decoding
// ============================================================================

// Follows the host's byte stream as the command parser does, so that every
// word written to the profile window lands in the model's copy of the
// shadow bank. The host sends whole commands, so no idle drop is modelled.
// The model continues the fading at a bank change when the last switch
// that the host requested had KEEP set, whatever the RTL did with it.
struct Decoder {
  std::array<Bank, 2> banks{};
  int active = 0;
  bool keep = false;

  uint8_t opcode = kOpNop;
  int position = 0;          // bytes taken of the present command
  uint16_t address = 0;
  int words = 0;
  uint32_t word = 0;

  void store(uint16_t target, uint32_t value) {
    if (target == kControl && (value & kSwitch) && !(value & kCancel)) keep = (value & kKeep) != 0;
    if (target < kWindow || target >= kWindow + kProfileWords) return;
    const int index = target - kWindow;
    banks[size_t(1 - active)][size_t(index)] = index >= kLosFirst ? value & kLosMask : value;
  }

  void take(uint8_t value) {
    if (position == 0) {
      opcode = value;
      position = (opcode == kOpWrite || opcode == kOpRead || opcode == kOpBurst) ? 1 : 0;
      address = 0;
      word = 0;
      return;
    }
    ++position;
    if (position <= 3) {
      address = uint16_t((address << 8) | value);
      if (opcode == kOpRead && position == 3) position = 0;
      return;
    }
    if (opcode == kOpBurst && position == 4) {
      words = value == 0 ? 256 : value;
      return;
    }
    word = (word << 8) | value;
    const int first = opcode == kOpBurst ? 5 : 4;
    if ((position - first) % 4 != 3) return;
    store(address, word);
    word = 0;
    if (opcode == kOpWrite) {
      position = 0;
    } else {
      ++address;
      if (--words == 0) position = 0;
    }
  }
};

// ============================================================================
// Pipe link
// ============================================================================

struct Link {
  FILE* from_host = nullptr;
  FILE* to_host = nullptr;
  std::vector<uint8_t> bytes;
  std::vector<long long> fields;
  std::string reply;
  Decoder decoder;
};

Link link;

int hex_digit(char c) {
  if (c >= '0' && c <= '9') return c - '0';
  if (c >= 'a' && c <= 'f') return c - 'a' + 10;
  if (c >= 'A' && c <= 'F') return c - 'A' + 10;
  return -1;
}

void protocol_error(const char* text, const std::string& line) {
  std::printf("FAIL: host link: %s: '%s'\n", text, line.c_str());
}

}  // namespace

// ============================================================================
// DPI functions
// ============================================================================

extern "C" {

int tb_link_open(int from_host, int to_host) {
  link.from_host = fdopen(from_host, "r");
  link.to_host = fdopen(to_host, "w");
  return link.from_host && link.to_host ? 0 : -1;
}

// One request line: "S hex", "R count", "W cycles", "L cycles",
// "F samples", "P port pattern word", "E port lane count spacing" or
// "U update_count". A malformed line closes the link.
int tb_link_next(long long* argument) {
  *argument = 0;
  char buffer[65536];
  std::string line;
  for (;;) {
    if (!std::fgets(buffer, sizeof buffer, link.from_host)) return kClosed;
    line += buffer;
    if (!line.empty() && line.back() == '\n') break;
  }
  line.pop_back();
  if (line.size() < 3 || line[1] != ' ') {
    protocol_error("malformed request", line);
    return kClosed;
  }

  const char command = line[0];
  const std::string field = line.substr(2);
  if (command == 'S') {
    if (field.size() % 2 != 0) {
      protocol_error("odd number of hex digits", line);
      return kClosed;
    }
    link.bytes.clear();
    for (size_t i = 0; i < field.size(); i += 2) {
      const int high = hex_digit(field[i]), low = hex_digit(field[i + 1]);
      if (high < 0 || low < 0) {
        protocol_error("not a hex byte", line);
        return kClosed;
      }
      link.bytes.push_back(uint8_t(high * 16 + low));
      link.decoder.take(link.bytes.back());
    }
    *argument = (long long)link.bytes.size();
    return kSend;
  }

  if (command == 'P' || command == 'E') {
    link.fields.clear();
    const char* text = field.c_str();
    for (;;) {
      char* end = nullptr;
      const long long value = std::strtoll(text, &end, 0);
      if (end == text) break;
      link.fields.push_back(value);
      text = end;
    }
    while (*text == ' ') ++text;
    const bool pattern = command == 'P';
    const std::vector<long long>& f = link.fields;
    const bool valid = *text == '\0' && f.size() == (pattern ? 3u : 4u) && f[0] >= 0 && f[0] < 4 &&
                       (pattern ? f[1] >= 0 && f[1] <= 3 && f[2] >= 0 && f[2] <= 0xFFFFFFFFLL
                                : (f[1] == 1 || f[1] == 2) && f[2] > 0 && f[3] > 0);
    if (!valid) {
      protocol_error(pattern ? "pattern request outside port 0-3, pattern 0-3, 32-bit word"
                             : "error request outside port 0-3, lane 1-2, positive count and spacing", line);
      return kClosed;
    }
    return pattern ? kPattern : kErrors;
  }

  char* end = nullptr;
  const long long value = std::strtoll(field.c_str(), &end, 10);
  if (end == field.c_str() || *end != '\0') {
    protocol_error("not a number", line);
    return kClosed;
  }
  *argument = value;
  switch (command) {
    case 'R': return value > 0 ? kReceive : kClosed;
    case 'W': return value >= 0 ? kWait : kClosed;
    case 'L': return value > 0 ? kTimeout : kClosed;
    case 'F': return kFinish;
    case 'U': return value >= 0 && value <= 0xFFFFFFFFLL ? kCount : kClosed;
    default:
      protocol_error("unknown request", line);
      return kClosed;
  }
}

int tb_link_byte(int index) {
  return link.bytes[size_t(index)];
}

long long tb_link_field(int index) {
  return link.fields[size_t(index)];
}

void tb_link_reply_byte(int value) {
  static const char digits[] = "0123456789abcdef";
  link.reply += digits[(value >> 4) & 15];
  link.reply += digits[value & 15];
}

// "K value" when done, "D hex time_ns" for a full reply and "T hex queued"
// for a short one, "-" standing for no bytes
void tb_link_reply(int kind, long long value) {
  const char letter = kind == kDone ? 'K' : kind == kData ? 'D' : 'T';
  if (kind == kDone)
    std::fprintf(link.to_host, "K %lld\n", value);
  else
    std::fprintf(link.to_host, "%c %s %lld\n", letter, link.reply.empty() ? "-" : link.reply.c_str(), value);
  std::fflush(link.to_host);
  link.reply.clear();
}

// The bank that the datapath has just made active takes the words that the
// host wrote into it while it was the shadow bank
void tb_link_switch(int start, int bank, long long time_ps) {
  Decoder& d = link.decoder;
  const int id = tb_add_profile_words(d.banks[size_t(bank)].data(), kProfileWords);
  tb_bank_loaded(bank, id);
  if (d.keep)
    tb_keep_switch_started(start, bank, time_ps);
  else
    tb_switch_started(start, bank, time_ps);
  d.active = bank;
}

}
