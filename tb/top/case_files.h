// ----------------------------------------------------------------------
// case_files.h  Stimulus and expected-output file readers
// ----------------------------------------------------------------------
#pragma once

#include <array>
#include <cstdint>
#include <map>
#include <string>
#include <vector>

// ----------------------------------------------------------------------
// Line format
// ----------------------------------------------------------------------
constexpr int      LINE_LANES      = 25;
constexpr int      COMMAND_LANE    = 24;
constexpr int      INPUT_LANES     = 24;
constexpr int      TRIGGER_LANES   = 8;
constexpr int      READOUT_LANES   = 4;
constexpr int      OUTPUT_LANES    = TRIGGER_LANES + READOUT_LANES;
constexpr int      ORBIT_CROSSINGS = 3584;
constexpr int      WINDOW          = 8;
constexpr uint16_t IDLE_PAYLOAD    = 0x2AA;
constexpr uint16_t BC0_PAYLOAD     = 0xC00;
constexpr uint16_t HIT_VALID       = 0x800;

int      framing_bit(int64_t crossing);
uint16_t line_word(int64_t crossing, uint16_t payload);
bool     even_parity(uint16_t word);

inline uint16_t payload_of(uint16_t word) { return (word >> 1) & 0xFFF; }

// ----------------------------------------------------------------------
// Stimulus file
// ----------------------------------------------------------------------
struct StimEvent {
  int64_t     crossing;
  std::string kind;
  std::string domain;
  int         line;
  int64_t     address = -1;
  int64_t     data    = -1;
};

struct Stimulus {
  std::string name;
  int64_t     seed        = -1;
  int64_t     first       = -1;
  int64_t     stop        = -1;
  int         relock_wait = -1;
  int         local_ppm   = 0;
  std::array<int, LINE_LANES>     skew_bits{};
  std::array<double, LINE_LANES>  wander_ps{};
  std::array<int64_t, LINE_LANES> wander_period{};
  std::vector<std::array<uint16_t, LINE_LANES>> words;
  std::vector<StimEvent>   events;
  std::vector<std::string> errors;

  uint16_t word(int64_t crossing, int lane) const;
  bool     covers(int64_t crossing) const { return crossing >= first && crossing < stop; }
};

Stimulus read_stimulus(const std::string &path, const std::vector<std::string> &extra_lines);

// ----------------------------------------------------------------------
// Expected-output file
// ----------------------------------------------------------------------
struct OutputFrame {
  int64_t               pass;
  int                   valid;
  unsigned              mask;
  std::vector<uint16_t> payloads;
  int                   line;
};

struct LockRecord {
  int     lane;
  int64_t first;
  int64_t last;
  int     line;
};

struct AccessRecord {
  int64_t     crossing;
  std::string domain;
  std::string outcome;
  int         line;
  int64_t     data = -1;
};

struct CounterRecord {
  int lane;
  int parity;
  int framing;
  int losses;
  int bad_address;
  int line;
};

struct Expected {
  std::string                       name;
  std::map<std::string, int64_t>    constants;
  std::vector<LockRecord>           locks;
  std::map<int64_t, OutputFrame>    trigger;
  std::map<int64_t, OutputFrame>    readout;
  std::vector<AccessRecord>         accesses;
  std::vector<CounterRecord>        counters;
  std::vector<std::array<int, 3>>   command_counters;
  std::vector<std::string>          errors;
};

Expected read_expected(const std::string &path);
