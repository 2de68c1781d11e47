// ----------------------------------------------------------------------
// case_files.cpp  Stimulus and expected-output file readers
// ----------------------------------------------------------------------
#include "case_files.h"

#include <cstdlib>
#include <fstream>
#include <set>
#include <sstream>

// ----------------------------------------------------------------------
// Line format
// ----------------------------------------------------------------------
int framing_bit(int64_t crossing) {
  int64_t window   = crossing / WINDOW;
  int     position = int(crossing % WINDOW);
  if (position < 4)
    return 1;
  if (position == 4)
    return 0;
  return int((window >> (7 - position)) & 1);
}

bool even_parity(uint16_t word) { return __builtin_popcount(word & 0x3FFF) % 2 == 0; }

uint16_t line_word(int64_t crossing, uint16_t payload) {
  uint16_t word = uint16_t((framing_bit(crossing) << 13) | ((payload & 0xFFF) << 1));
  return even_parity(word) ? word : uint16_t(word | 1);
}

uint16_t Stimulus::word(int64_t crossing, int lane) const {
  if (covers(crossing))
    return words[crossing - first][lane];
  bool bc0 = lane == COMMAND_LANE && crossing % ORBIT_CROSSINGS == 0;
  return line_word(crossing, bc0 ? BC0_PAYLOAD : IDLE_PAYLOAD);
}

// ----------------------------------------------------------------------
// Tokens
// ----------------------------------------------------------------------
namespace {

std::vector<std::string> split(const std::string &line) {
  std::vector<std::string> tokens;
  std::istringstream stream(line);
  std::string token;
  while (stream >> token)
    tokens.push_back(token);
  return tokens;
}

bool to_int(const std::string &text, int64_t &value, int base = 10) {
  if (text.empty())
    return false;
  char *end = nullptr;
  value = std::strtoll(text.c_str(), &end, base);
  return *end == '\0';
}

bool to_hex(const std::string &text, size_t digits, int64_t &value) {
  return text.size() == digits && text.find_first_not_of("0123456789abcdef") == std::string::npos &&
         to_int(text, value, 16);
}

struct Reader {
  std::vector<std::string> &errors;
  std::string               file;
  int                       line = 0;

  void fail(const std::string &message) {
    errors.push_back(file + ":" + std::to_string(line) + ": " + message);
  }
};

const std::set<std::string> DOMAINS = {"core", "gear_left", "gear_right", "local", "eth_rx"};

}  // namespace

// ----------------------------------------------------------------------
// Stimulus file
// ----------------------------------------------------------------------
Stimulus read_stimulus(const std::string &path, const std::vector<std::string> &extra_lines) {
  Stimulus stim;
  Reader   reader{stim.errors, path};
  std::ifstream input(path);
  if (!input) {
    reader.fail("cannot open");
    return stim;
  }

  std::vector<std::string> lines;
  for (std::string text; std::getline(input, text);)
    lines.push_back(text);

  // Injected lines go just before the last line, for the parser self-test.
  if (!extra_lines.empty() && !lines.empty())
    lines.insert(lines.end() - 1, extra_lines.begin(), extra_lines.end());

  std::array<int, LINE_LANES> skew_seen{};
  std::array<int, LINE_LANES> wander_seen{};
  bool    header    = true;
  bool    ended     = false;
  int64_t next      = -1;

  for (const std::string &text : lines) {
    reader.line++;
    auto tokens = split(text);
    if (ended) {
      if (!tokens.empty())
        reader.fail("text after END");
      continue;
    }
    if (reader.line == 1) {
      if (text != "TSF-STIM 1")
        reader.fail("first line is not TSF-STIM 1");
      continue;
    }
    if (tokens.empty()) {
      reader.fail("empty line");
      continue;
    }
    const std::string &key = tokens[0];
    int64_t a = 0, b = 0, c = 0;

    // header
    if (header) {
      if (key[0] == '#')
        continue;
      if (key == "CASE" && tokens.size() == 2)
        stim.name = tokens[1];
      else if (key == "SEED" && tokens.size() == 2 && to_int(tokens[1], a))
        stim.seed = a;
      else if (key == "CROSSINGS" && tokens.size() == 3 && to_int(tokens[1], a) && to_int(tokens[2], b) && a < b) {
        stim.first = a;
        stim.stop  = b;
      } else if (key == "RELOCK_WAIT" && tokens.size() == 2 && to_int(tokens[1], a) && a >= 0 && a < 65536)
        stim.relock_wait = int(a);
      else if (key == "LOCAL_PPM" && tokens.size() == 2 && to_int(tokens[1], a))
        stim.local_ppm = int(a);
      else if (key == "SKEW" && tokens.size() == 3 && to_int(tokens[1], a) && to_int(tokens[2], b) &&
               a >= 0 && a < LINE_LANES && b >= 0) {
        stim.skew_bits[a] = int(b);
        skew_seen[a]++;
      } else if (key == "WANDER" && tokens.size() == 4 && to_int(tokens[1], a) && to_int(tokens[2], b) &&
                 to_int(tokens[3], c) && a >= 0 && a < LINE_LANES && b >= 0 && c > 0) {
        stim.wander_ps[a]     = double(b);
        stim.wander_period[a] = c;
        wander_seen[a]++;
      } else if (key == "BEGIN" && tokens.size() == 1) {
        header = false;
        if (stim.name.empty() || stim.seed < 0 || stim.first < 0 || stim.relock_wait < 0)
          reader.fail("header lacks CASE, SEED, CROSSINGS or RELOCK_WAIT");
        for (int lane = 0; lane < LINE_LANES; lane++)
          if (skew_seen[lane] != 1 || wander_seen[lane] > 1)
            reader.fail("lane " + std::to_string(lane) + " needs one SKEW line and at most one WANDER line");
        if (stim.first >= 0) {
          stim.words.resize(size_t(stim.stop - stim.first));
          next = stim.first;
        }
      } else
        reader.fail("unparsed header line: " + text);
      continue;
    }

    // records
    if (key == "E" && tokens.size() >= 3 && to_int(tokens[1], a)) {
      if (a != next)
        reader.fail("event out of crossing order");
      const std::string &kind = tokens[2];
      bool has_domain = kind == "RESET_ASSERT" || kind == "RESET_RELEASE" || kind == "ACCESS";
      bool plain      = kind == "CLOCK_STOP" || kind == "CLOCK_RETURN";
      if (plain && tokens.size() == 3)
        stim.events.push_back({a, kind, "", reader.line});
      else if (has_domain && tokens.size() == 4 && DOMAINS.count(tokens[3]))
        stim.events.push_back({a, kind, tokens[3], reader.line});
      else if (kind == "READ" && tokens.size() == 5 && DOMAINS.count(tokens[3]) && to_hex(tokens[4], 4, b))
        stim.events.push_back({a, kind, tokens[3], reader.line, b});
      else if (kind == "WRITE" && tokens.size() == 6 && DOMAINS.count(tokens[3]) && to_hex(tokens[4], 4, b) &&
               to_hex(tokens[5], 8, c))
        stim.events.push_back({a, kind, tokens[3], reader.line, b, c});
      else
        reader.fail("unparsed event: " + text);
    } else if (key == "I" && tokens.size() == 3 && to_int(tokens[1], a) && to_int(tokens[2], b) && b > 0) {
      if (a != next || a + b > stim.stop) {
        reader.fail("idle run out of crossing order");
        continue;
      }
      for (int64_t x = a; x < a + b; x++)
        for (int lane = 0; lane < LINE_LANES; lane++)
          stim.words[x - stim.first][lane] = line_word(x, IDLE_PAYLOAD);
      next = a + b;
    } else if (key == "D" && tokens.size() >= 3 && to_int(tokens[1], a) && to_int(tokens[2], b) &&
               int64_t(tokens.size()) == 3 + 2 * b) {
      if (a != next || a >= stim.stop) {
        reader.fail("crossing out of order");
        continue;
      }
      auto &row = stim.words[a - stim.first];
      for (int lane = 0; lane < LINE_LANES; lane++)
        row[lane] = line_word(a, IDLE_PAYLOAD);
      for (int64_t k = 0; k < b; k++) {
        int64_t lane = 0, word = 0;
        if (!to_int(tokens[3 + 2 * k], lane) || lane < 0 || lane >= LINE_LANES ||
            tokens[4 + 2 * k].size() != 4 || !to_int(tokens[4 + 2 * k], word, 16) || word > 0x3FFF)
          reader.fail("bad lane or word: " + text);
        else
          row[lane] = uint16_t(word);
      }
      next = a + 1;
    } else if (key == "W" && tokens.size() == 2 + LINE_LANES && to_int(tokens[1], a)) {
      if (a != next || a >= stim.stop) {
        reader.fail("crossing out of order");
        continue;
      }
      for (int lane = 0; lane < LINE_LANES; lane++) {
        int64_t word = 0;
        if (tokens[2 + lane].size() != 4 || !to_int(tokens[2 + lane], word, 16) || word > 0x3FFF)
          reader.fail("bad word: " + text);
        else
          stim.words[a - stim.first][lane] = uint16_t(word);
      }
      next = a + 1;
    } else if (key == "END" && tokens.size() == 2 && to_int(tokens[1], a)) {
      if (a != stim.stop || next != stim.stop)
        reader.fail("END " + std::to_string(a) + " after crossing " + std::to_string(next) +
                    ", CROSSINGS ends at " + std::to_string(stim.stop));
      ended = true;
    } else
      reader.fail("unparsed record: " + text);
  }
  if (header)
    reader.fail("no BEGIN line");
  else if (!ended)
    reader.fail("no END line");
  return stim;
}

// ----------------------------------------------------------------------
// Expected-output file
// ----------------------------------------------------------------------
Expected read_expected(const std::string &path) {
  Expected expect;
  Reader   reader{expect.errors, path};
  std::ifstream input(path);
  if (!input) {
    reader.fail("cannot open");
    return expect;
  }

  bool header = true;
  bool ended  = false;
  for (std::string text; std::getline(input, text);) {
    reader.line++;
    auto tokens = split(text);
    if (ended) {
      if (!tokens.empty())
        reader.fail("text after END");
      continue;
    }
    if (reader.line == 1) {
      if (text != "TSF-EXPECT 1")
        reader.fail("first line is not TSF-EXPECT 1");
      continue;
    }
    if (tokens.empty()) {
      reader.fail("empty line");
      continue;
    }
    const std::string &key = tokens[0];
    int64_t a = 0, b = 0, c = 0, d = 0, e = 0;

    // header
    if (header) {
      if (key[0] == '#')
        continue;
      if (key == "CASE" && tokens.size() == 2)
        expect.name = tokens[1];
      else if (key == "CONST" && tokens.size() == 3 && to_int(tokens[2], a))
        expect.constants[tokens[1]] = a;
      else if (key == "BEGIN" && tokens.size() == 1)
        header = false;
      else
        reader.fail("unparsed header line: " + text);
      continue;
    }

    // records
    auto payloads = [&](size_t from, size_t count, std::vector<uint16_t> &out) {
      for (size_t k = 0; k < count; k++) {
        int64_t word = 0;
        if (tokens[from + k].size() != 3 || !to_int(tokens[from + k], word, 16))
          return false;
        out.push_back(uint16_t(word));
      }
      return true;
    };

    if (key == "L" && tokens.size() == 4 && to_int(tokens[1], a) && to_int(tokens[2], b) &&
        to_int(tokens[3], c) && a >= 0 && a < LINE_LANES && b <= c)
      expect.locks.push_back({int(a), b, c, reader.line});
    else if (key == "T" && tokens.size() == 4 + 64 && to_int(tokens[1], a) && to_int(tokens[2], b) &&
             to_int(tokens[3], c, 16) && c < 256) {
      OutputFrame frame{a, int(b), unsigned(c), {}, reader.line};
      if (!payloads(4, 64, frame.payloads) || expect.trigger.count(a))
        reader.fail("bad or repeated trigger record: pass " + tokens[1]);
      else
        expect.trigger[a] = frame;
    } else if (key == "R" && tokens.size() == 3 + 32 && to_int(tokens[1], a) && to_int(tokens[2], c, 16) &&
               c < 16) {
      OutputFrame frame{a, -1, unsigned(c), {}, reader.line};
      if (!payloads(3, 32, frame.payloads) || expect.readout.count(a))
        reader.fail("bad or repeated readout record: pass " + tokens[1]);
      else
        expect.readout[a] = frame;
    } else if (key == "A" && (tokens.size() == 4 || (tokens.size() == 5 && to_hex(tokens[4], 8, b))) &&
               to_int(tokens[1], a) && DOMAINS.count(tokens[2]) && (tokens[3] == "OK" || tokens[3] == "ERROR"))
      expect.accesses.push_back({a, tokens[2], tokens[3], reader.line, tokens.size() == 5 ? b : -1});
    else if (key == "K" && tokens.size() == 6 && to_int(tokens[1], a) && to_int(tokens[2], b) &&
             to_int(tokens[3], c) && to_int(tokens[4], d) && to_int(tokens[5], e) && a >= 0 && a < LINE_LANES)
      expect.counters.push_back({int(a), int(b), int(c), int(d), int(e), reader.line});
    else if (key == "F" && tokens.size() == 4 && to_int(tokens[1], a) && to_int(tokens[2], b) &&
             to_int(tokens[3], c))
      expect.command_counters.push_back({int(a), int(b), int(c)});
    else if (key == "END" && tokens.size() == 1)
      ended = true;
    else
      reader.fail("unparsed record: " + text);
  }
  if (header)
    reader.fail("no BEGIN line");
  else if (!ended)
    reader.fail("no END line");
  return expect;
}
