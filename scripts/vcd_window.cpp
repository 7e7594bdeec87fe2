#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <sstream>
#include <string>
#include <unordered_map>
#include <vector>

struct Cut {
  std::vector<std::string> scope;
  std::string path;
  std::string header;
  size_t signals = 0;
  long long changes = 0;
  long long stamp = -1;                           // last time written
  FILE *output = nullptr;
};

static std::vector<std::string> split(const std::string &text, char separator) {
  std::vector<std::string> parts;
  std::stringstream stream(text);
  std::string part;
  while (std::getline(stream, part, separator)) parts.push_back(part);
  return parts;
}

static std::vector<std::string> words(const char *line) {
  std::vector<std::string> found;
  std::istringstream stream(line);
  std::string word;
  while (stream >> word) found.push_back(word);
  return found;
}

static bool starts_with(const std::vector<std::string> &stack, const std::vector<std::string> &prefix) {
  if (stack.size() < prefix.size()) return false;
  for (size_t index = 0; index < prefix.size(); index++) {
    if (stack[index] != prefix[index]) return false;
  }
  return true;
}

// Scopes cut apart into files of their own are left out of any wider cut.
static bool holds(const Cut &cut, const std::vector<std::string> &stack,
                  const std::vector<std::vector<std::string>> &apart) {
  if (!starts_with(stack, cut.scope)) return false;
  for (const auto &other : apart) {
    if (other.size() > cut.scope.size() && starts_with(stack, other)) return false;
  }
  return true;
}

static std::string joined(const std::vector<std::string> &scope) {
  std::string text;
  for (const auto &part : scope) text += (text.empty() ? "" : ".") + part;
  return text;
}

// A VCD identifier read as a number in base 94, first character lowest. The simulator
// hands them out in that order, so the numbers are dense enough to index a table.
static uint64_t code_number(const char *code, size_t size) {
  uint64_t number = 0;
  for (size_t index = size; index > 0; index--) number = number * 94 + uint64_t(code[index - 1] - 33);
  return number;
}

static int usage() {
  std::fprintf(stderr,
               "usage: vcd_window VCD --log LOG --start FIGURE --end FIGURE --cut SCOPE OUTPUT... [--apart SCOPE]...\n"
               "Cuts scopes and one time window out of a VCD file. Each output is re-rooted at its scope, and the\n"
               "window runs between the two FIGURE lines of the simulation log, in ns.\n");
  return 2;
}

int main(int argc, char **argv) {
  std::string vcd, log, start_figure, end_figure;
  std::vector<Cut> cuts;
  std::vector<std::vector<std::string>> apart;
  for (int index = 1; index < argc; index++) {
    std::string argument = argv[index];
    if (argument == "--cut" && index + 2 < argc) {
      Cut cut;
      cut.scope = split(argv[index + 1], '.');
      cut.path = argv[index + 2];
      cuts.push_back(cut);
      index += 2;
    } else if (argument == "--apart" && index + 1 < argc) {
      apart.push_back(split(argv[++index], '.'));
    } else if (argument == "--log" && index + 1 < argc) {
      log = argv[++index];
    } else if (argument == "--start" && index + 1 < argc) {
      start_figure = argv[++index];
    } else if (argument == "--end" && index + 1 < argc) {
      end_figure = argv[++index];
    } else if (argument[0] != '-' && vcd.empty()) {
      vcd = argument;
    } else {
      return usage();
    }
  }
  if (vcd.empty() || log.empty() || start_figure.empty() || end_figure.empty() || cuts.empty()) return usage();

  // WINDOW
  std::map<std::string, double> figures;
  std::ifstream log_file(log);
  if (!log_file) {
    std::printf("vcd_window: %s cannot be read\n", log.c_str());
    return 1;
  }
  for (std::string line; std::getline(log_file, line);) {
    std::istringstream stream(line);
    std::string tag, name, extra;
    double value;
    if (stream >> tag >> name >> value && tag == "FIGURE" && !(stream >> extra)) figures[name] = value;
  }
  for (const auto &name : {start_figure, end_figure}) {
    if (!figures.count(name)) {
      std::printf("vcd_window: %s gives no FIGURE %s\n", log.c_str(), name.c_str());
      return 1;
    }
  }
  double start_ns = figures[start_figure];
  double end_ns = figures[end_figure];
  if (end_ns <= start_ns) {
    std::printf("vcd_window: the window %.3f to %.3f ns is empty\n", start_ns, end_ns);
    return 1;
  }

  FILE *source = std::fopen(vcd.c_str(), "r");
  if (!source) {
    std::printf("vcd_window: %s cannot be read\n", vcd.c_str());
    return 1;
  }
  static char source_buffer[1 << 24];
  std::setvbuf(source, source_buffer, _IOFBF, sizeof source_buffer);

  // HEADER
  std::unordered_map<uint64_t, std::vector<int>> readers;
  std::vector<std::string> stack;
  double scale = 0.0;
  char *line = nullptr;
  size_t capacity = 0;
  ssize_t length;
  const std::map<std::string, double> units = {{"fs", 1e-6}, {"ps", 1e-3}, {"ns", 1.0},
                                               {"us", 1e3},  {"ms", 1e6},  {"s", 1e9}};
  while ((length = getline(&line, &capacity, source)) > 0) {
    auto found = words(line);
    if (found.empty()) continue;
    if (found[0] == "$timescale") {
      std::string text;
      for (size_t index = 1; index < found.size(); index++) text += found[index];
      if (found.size() == 1 && getline(&line, &capacity, source) > 0) {
        for (const auto &word : words(line)) text += word;
      }
      size_t digits = text.find_first_not_of("0123456789");
      std::string unit = digits == std::string::npos ? "" : text.substr(digits);
      if (unit.size() > 4 && unit.compare(unit.size() - 4, 4, "$end") == 0) unit.resize(unit.size() - 4);
      if (digits == 0 || !units.count(unit)) {
        std::printf("vcd_window: cannot read the timescale %s\n", text.c_str());
        return 1;
      }
      scale = std::stod(text.substr(0, digits)) * units.at(unit);
    } else if (found[0] == "$scope" && found.size() > 2) {
      stack.push_back(found[2]);
      for (auto &cut : cuts) {
        if (holds(cut, stack, apart)) cut.header += "$scope module " + found[2] + " $end\n";
      }
    } else if (found[0] == "$upscope") {
      for (auto &cut : cuts) {
        if (holds(cut, stack, apart)) cut.header += "$upscope $end\n";
      }
      if (!stack.empty()) stack.pop_back();
    } else if (found[0] == "$var" && found.size() > 3) {
      for (size_t index = 0; index < cuts.size(); index++) {
        if (!holds(cuts[index], stack, apart)) continue;
        auto &owners = readers[code_number(found[3].data(), found[3].size())];
        if (std::find(owners.begin(), owners.end(), int(index)) == owners.end()) {
          owners.push_back(index);
          cuts[index].signals++;
        }
        cuts[index].header += std::string(line, length);
      }
    } else if (found[0] == "$enddefinitions") {
      break;
    }
  }
  if (scale == 0.0) {
    std::printf("vcd_window: no timescale in %s\n", vcd.c_str());
    return 1;
  }
  bool empty = false;
  for (const auto &cut : cuts) {
    if (cut.signals == 0) {
      std::printf("vcd_window: no signal under %s in %s\n", joined(cut.scope).c_str(), vcd.c_str());
      empty = true;
    }
  }
  if (empty) return 1;

  // Each code points at one set of owning cuts, and most sets recur, so the table holds
  // an index into the list of sets.
  uint64_t largest = 0;
  for (const auto &reader : readers) largest = std::max(largest, reader.first);
  if (largest >= (uint64_t(1) << 28)) {
    std::printf("vcd_window: the identifiers of %s are too sparse for a table\n", vcd.c_str());
    return 1;
  }
  std::vector<int32_t> owner_set(largest + 1, -1);
  std::vector<std::vector<int>> owner_sets;
  std::map<std::vector<int>, int32_t> set_index;
  for (const auto &reader : readers) {
    auto found = set_index.emplace(reader.second, int32_t(owner_sets.size()));
    if (found.second) owner_sets.push_back(reader.second);
    owner_set[reader.first] = found.first->second;
  }
  readers.clear();

  for (auto &cut : cuts) {
    cut.output = std::fopen(cut.path.c_str(), "w");
    if (!cut.output) {
      std::printf("vcd_window: %s cannot be written\n", cut.path.c_str());
      return 1;
    }
    std::setvbuf(cut.output, nullptr, _IOFBF, 1 << 22);
    if (std::fabs(scale - 1e-3) < 1e-12) {
      std::fprintf(cut.output, "$timescale 1ps $end\n");
    } else {
      std::fprintf(cut.output, "$timescale %lldps $end\n", (long long)std::llround(scale * 1e3));
    }
    std::fputs(cut.header.c_str(), cut.output);
    std::fputs("$enddefinitions $end\n", cut.output);
    cut.header.clear();
  }

  // CHANGES
  // Values before the window set the state at its start, and times restart at 0 there. A
  // file gets a time stamp only where it has a change.
  long long start = std::llround(start_ns / scale);
  long long end = std::llround(end_ns / scale);
  long long time = 0;
  bool started = false;
  std::vector<std::string> values(largest + 1);
  while ((length = getline(&line, &capacity, source)) > 0) {
    if (line[0] == '#') {
      time = std::atoll(line + 1);
      if (time > end) break;
      if (time > start && !started) {
        started = true;
        for (auto &cut : cuts) std::fputs("#0\n$dumpvars\n", cut.output);
        for (size_t number = 0; number < values.size(); number++) {
          if (values[number].empty()) continue;
          for (int owner : owner_sets[owner_set[number]]) {
            std::fputs(values[number].c_str(), cuts[owner].output);
          }
        }
        values.clear();
        values.shrink_to_fit();
        for (auto &cut : cuts) {
          std::fputs("$end\n", cut.output);
          cut.stamp = start;
        }
      }
      continue;
    }
    char first = line[0];
    size_t size = length;
    uint64_t number;
    while (size > 0 && (line[size - 1] == '\n' || line[size - 1] == '\r' || line[size - 1] == ' ')) size--;
    if (std::strchr("01xzXZ", first) && first != '\0') {
      number = code_number(line + 1, size - 1);
    } else if (std::strchr("bBrR", first) && first != '\0') {
      const char *space = static_cast<const char *>(memrchr(line, ' ', size));
      if (!space) continue;
      number = code_number(space + 1, line + size - space - 1);
    } else {
      continue;
    }
    if (number > largest || owner_set[number] < 0) continue;
    const auto &owners = owner_sets[owner_set[number]];
    if (started) {
      for (int owner : owners) {
        Cut &cut = cuts[owner];
        if (cut.stamp != time) {
          std::fprintf(cut.output, "#%lld\n", time - start);
          cut.stamp = time;
        }
        fwrite_unlocked(line, 1, length, cut.output);
        cut.changes++;
      }
    } else {
      values[number].assign(line, length);
    }
  }
  std::fclose(source);
  if (!started || time < end) {
    std::printf("vcd_window: %s ends before %.3f ns\n", vcd.c_str(), end_ns);
    return 1;
  }

  int status = 0;
  for (auto &cut : cuts) {
    if (cut.stamp != end) std::fprintf(cut.output, "#%lld\n", end - start);
    if (std::fclose(cut.output) != 0) {
      std::printf("vcd_window: %s could not be written in full\n", cut.path.c_str());
      status = 1;
    }
    std::string scope = joined(cut.scope);
    std::printf("vcd_window: %s from %.3f to %.3f ns, %zu signals, %lld changes\n", scope.c_str(), start_ns, end_ns,
                cut.signals, cut.changes);
    if (cut.changes == 0) {
      std::printf("vcd_window: nothing under %s changes in the window\n", scope.c_str());
      status = 1;
    }
  }
  return status;
}
